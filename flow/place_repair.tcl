# ------------------------------------------------------------------------------
# place_repair.tcl
# Setup repair after global placement, before legalization
# ------------------------------------------------------------------------------

# Clocks are ideal until the tree is built, and hold waits for the tree
estimate_parasitics -placement
repair_timing_helper -setup
