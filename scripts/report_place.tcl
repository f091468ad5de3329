# ==============================================================================
# report_place.tcl: placed timing at every corner
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Summary
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Worst paths
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -digits 1
