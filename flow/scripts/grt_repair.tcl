# ==============================================================================
# grt_repair.tcl: repair after global routing against fresh port budgets
# ==============================================================================

# The SDC written after the tree pins the port budgets to the one register
# that stood at the mean clock arrival then. Global routing moves that
# register against the mean by up to 40 ps, which the stock repair turns into
# thousands of hold buffers on the input bus, so the constraints are read
# again with the routed parasitics before any repair.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Design repair
# ------------------------------------------------------------------------------

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing

if {[info exists ::env(LEVEL_GRT_REPORT_TCL)] && $::env(LEVEL_GRT_REPORT_TCL) ne ""} {
  source $::env(LEVEL_GRT_REPORT_TCL)
}
