# ------------------------------------------------------------------------------
# config.mk
# Engine top-level layout settings by stage
# ------------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME     = pfe_top
export DESIGN_NICKNAME = pfe_top

export SDC_FILE     = $(PROJECT_DIR)/constraints/pfe_top.flow.sdc
export PFE_SDC_FILE = $(SDC_FILE)

# The slice's abstract and timing views, one for each corner. The flow reads
# the copies whose max clock tree path of clk is the slice's mean register
# arrival, the latency that the tree builder balances the slices by.
PFE_SLICE_VIEWS      ?= $(PROJECT_DIR)/build/pfe_slice/views
PFE_SLICE_TREE_VIEWS ?= $(PROJECT_DIR)/build/pfe_slice/views_tree

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PFE_SLICE_VIEWS)/pfe_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PFE_SLICE_TREE_VIEWS)/pfe_slice_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(PFE_SLICE_TREE_VIEWS)/pfe_slice_fast.lib

# The slices stay empty cells in the flow's GDS, and the routed slice's layout
# is merged afterwards by merge_gds.py. The flow's own merge would add the
# slice's copies of the standard cells to the kit's.
export GDS_ALLOW_EMPTY = fake.*|pfe_slice

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# A strip of rows for the mesh port buffers, two slices, the spine, two
# slices; two slices and the channel wide. The spine is as tall as a slice.
# The channel is the narrowest of 10 um or more that puts the centre lines
# of both slices of a row on the M7 strap pitch (grid.tcl).
export PFE_STRIP    = 6.48
export PFE_M7_PITCH = 2.7

PFE_SLICE_DIE := $(shell sed -n 's/^export DIE_AREA *= *//p' $(FLOW_DIR)/pfe_slice/config.mk)
PFE_OUTLINE   := $(shell echo $(PFE_SLICE_DIE) | awk -v strip=$(PFE_STRIP) -v pitch=$(PFE_M7_PITCH) \
  '{ width = $$3 - $$1; height = $$4 - $$2; site = 0.054; \
     count = int((width + 10) / pitch); if (count * pitch < width + 10) count++; \
     channel = int((count * pitch - width) / site + 0.5) * site; \
     printf "%.3f %.3f %.3f", channel, 2 * width + channel, strip + 3 * height }')

export PFE_CHANNEL = $(word 1,$(PFE_OUTLINE))
export DIE_AREA    = 0 0 $(word 2,$(PFE_OUTLINE)) $(word 3,$(PFE_OUTLINE))
export CORE_AREA   = 0 0.27 $(word 2,$(PFE_OUTLINE)) $(word 3,$(PFE_OUTLINE))

# The core starts one row above the south edge: the mesh pins on M5 there
# took the via stacks of a rail at the edge, which then dropped 48 mV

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

# Sign-off asks for a buffer at every port: setup repair keeps them, and the
# inputs that port buffering left bare get theirs after detailed placement
export SKIP_BUFFER_REMOVAL   = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/pfe_top/port_buffers.tcl

# Four chains over the top's own flops, stitched after the first global
# placement. Each begins and ends on clk flops, the clock that times the scan
# ports, and a chain that holds ring_clk flops runs over them in between,
# with a lockup latch at each change. The twelve slice chains pass through
# the slices.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PFE_SCAN_CHAINS       = 12 13 14 15
export PFE_SCAN_END_LOCKUP   = 0
export PFE_SCAN_END_CLOCK    = clk

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Port budgets follow the built tree, so repair waits for the constraints to
# be read again
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_prepare.tcl
export PFE_CTS_DETACH         = fakeram_256x64 fakeram7_64x256
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10

# As in the slice: LVT buffers, bounded skew and slew. The slices stay on
# the tree, which clocks their pins early by their mean register arrival.
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
                  -root_buf BUFx12f_ASAP7_75t_L -max_skew 30 -max_slew 60

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------

# The kit gives M8 and M9 no resistance, which stops the flow's drop analysis
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pfe_top/final_report.tcl
