# ------------------------------------------------------------------------------
# floorplan.tcl
# Engine floorplan hook: scan flops outside the TAP
# ------------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_swap.tcl
