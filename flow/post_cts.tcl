# ------------------------------------------------------------------------------
# post_cts.tcl
# Port budgets against the built tree, then repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of the tree, which exists only
# now, so the level's constraints are read again before setup and hold repair.
set ::clock_tree_built 1
read_sdc $::env(PFE_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
