# ------------------------------------------------------------------------------
# config.mk
# Slice layout settings by stage
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = pfe_slice
export DESIGN_NICKNAME = pfe_slice

export SDC_FILE     = $(PROJECT_DIR)/constraints/pfe_slice.flow.sdc
export PFE_SDC_FILE = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline at RTL freeze: 3,387 um2 of cells with taps on slice-route-12 at
# 52% need 6,513 um2 of core besides the four register files (1,124 um2).
# The core stays 54 um high, as the spine, so it is 2,619 sites wide.
export DIE_AREA  = 0 0 143.586 56.16
export CORE_AREA = 1.08 1.08 142.506 55.08

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pfe_slice/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pfe_slice/pins.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/pfe_slice/macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0

# Rows end 1 um short of the register files' pin edges
export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = $(FLOW_DIR)/pfe_slice/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY   = 0.62
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# Three chains stitched after the first global placement, each ending on a
# lockup latch because the four copies share one chain order
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PFE_SCAN_CHAINS       = 0 1 2
export PFE_SCAN_END_LOCKUP   = 1

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so repair waits for the constraints to
# be read again. Hold inside a partition reads a few ps worse in the engine's
# flat timing than alone, hence the 10 ps margin.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export PFE_CTS_DETACH         = fakeregfile_128x64
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# Hold repair at the tree and after global routing may use the kit's delay
# cells, one in place of a chain of small buffers
export PFE_HOLD_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hold_cells.tcl

# LVT buffers in three sizes, the largest at the root. Skew is bounded, or
# the builder spends it on data paths, and the port registers must stay
# within 30 ps of the mean. Register clock pins aim under the 60 ps that
# sign-off allows at the typical corner.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -max_slew 60
