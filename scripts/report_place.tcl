# ==============================================================================
# report_place.tcl: timing of one stage's database at every corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc

# Parasitics by stage
if {$stage eq "3_place"} {
  estimate_parasitics -placement
} elseif {[string match 4_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} elseif {[string match 5_* $stage]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
} else {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# Summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Clock tree
if {$stage ne "3_place"} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}

# Worst paths
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
