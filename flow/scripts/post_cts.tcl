# ==============================================================================
# post_cts.tcl: port budgets on the built tree, then timing repair
# ==============================================================================

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
