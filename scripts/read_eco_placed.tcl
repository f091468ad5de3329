# ==============================================================================
# read_eco_placed.tcl: worst setup paths of a round's placed database
# ==============================================================================
#
# Run as scripts/read_final.tcl, with ECO_BASE naming the folder of the
# layout that the round started from. Nets with an extraction there take it,
# the others the platform's estimate; the round's own figures re-estimate
# every net that it changed or moved, so the two reads can differ.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_eco_placed.odb
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(ECO_BASE)/6_final.spef }
report_worst_slack -max -digits 1
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 -format full_clock_expanded
report_checks -path_delay max -corner slow -group_path_count 5 -format end
