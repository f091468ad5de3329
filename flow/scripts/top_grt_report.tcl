# ==============================================================================
# top_grt_report.tcl: top clock arrivals and slack after global routing
# ==============================================================================

source $::env(FECD_SCRIPTS)/top_arrivals.tcl

report_branches -global_routing

foreach corner $::env(CORNERS) {
  foreach delay {max min} {
    puts "top_grt_report: $corner, $delay delay"
    report_checks -path_delay $delay -scenes $corner -group_path_count 1 -format end -digits 1
  }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
