# ==============================================================================
# read_final.tcl: timing of a level's 6_final at each corner, as the rounds read it
# ==============================================================================
#
# Run in the flow's environment of the step, e.g. for Rev B's first round:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/fecd_revb/config.mk WORK_HOME=build/flow/fecd_revb \
#     SLICE_RESULTS=<slice views> FLOW_VARIANT=eco run RUN_SCRIPT=scripts/read_final.tcl
# (the Makefile's orfs command for the step). Each corner's extraction is read
# with -corner, and the figures are printed as the rounds' 'eco: timing' lines
# print them. These are the flow's figures, not sign-off's.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef }
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  puts [format "final: %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
puts "final: [sta::max_slew_violation_count] slew violations"
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
report_checks -path_delay min -corner slow -group_path_count 3 -format end
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1
