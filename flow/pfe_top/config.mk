# ------------------------------------------------------------------------------
# config.mk
# Engine top-level layout settings by stage
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = pfe_top
export DESIGN_NICKNAME = pfe_top

export SDC_FILE     = $(PROJECT_DIR)/constraints/pfe_top.flow.sdc
export PFE_SDC_FILE = $(SDC_FILE)

# The slice's abstract and timing views, one for each corner
PFE_SLICE_VIEWS ?= $(PROJECT_DIR)/build/pfe_slice/views

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PFE_SLICE_VIEWS)/pfe_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PFE_SLICE_VIEWS)/pfe_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PFE_SLICE_VIEWS)/pfe_slice_fast.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A 6.48 um strip of rows for the mesh port buffers, two slices, the spine,
# two slices; two slices and a 10.044 um channel wide
export DIE_AREA  = 0 0 303.048 174.96
export CORE_AREA = 0 0 303.048 174.96

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# The TAP's own flops stay out of the scan chains
export PFE_SCAN_EXCLUDE   = u_tap.*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/pfe_top/floorplan.tcl
export IO_CONSTRAINTS     = $(FLOW_DIR)/pfe_top/pins.tcl

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/pfe_top/macros.tcl
export MACRO_PLACE_HALO    = 1.0 1.0

export TAPCELL_TCL       = $(FLOW_DIR)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08

export PDN_TCL = $(FLOW_DIR)/pfe_top/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The spine's logic is sparse: a lower target keeps it near its pins
export PLACE_DENSITY   = 0.55
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so repair waits for the constraints to
# be read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
