# ==============================================================================
# reset_paths.tcl: endpoints of every timing path from rst_n
# ==============================================================================

# Passes when no path from rst_n ends at a clk register, clock gate or output
# other than the core reset synchronizer's first stage
set top         $::env(RESET_TOP)
set out         $::env(RESET_OUT)
set first_stage $::env(RESET_FIRST_STAGE)

file mkdir $out
set report_file  $out/report.txt
set summary_file $out/summary.txt
file delete -force $report_file $summary_file

proc fail {message} {
  set line "$::top reset paths FAIL $message"
  set stream [open $::summary_file w]
  puts $stream $line
  close $stream
  puts $line
  exit 1
}

foreach path [concat $::env(RESET_LIBS) $::env(RESET_TOP_NETLIST) $::env(RESET_SLICE_NETLIST) $::env(RESET_SDC)] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

unset -nocomplain ::env(FECD_FLOW) ::env(FECD_VIEWS)
suppress_msg 1212
foreach library $::env(RESET_LIBS) {
  read_liberty $library
}
read_verilog $::env(RESET_TOP_NETLIST)
read_verilog $::env(RESET_SLICE_NETLIST)
if {[catch {link_design -no_black_boxes $top} message]} {
  fail "link: [lindex [split $message \n] 0]"
}
read_sdc $::env(RESET_SDC)

# A reset that clears a register asynchronously reaches the logic behind it
# through the clear arc, which OpenSTA leaves out by default
set sta_preset_clear_arcs_enabled 1

# ------------------------------------------------------------------------------
# Paths from rst_n
# ------------------------------------------------------------------------------

set ends [find_timing_paths -from [get_ports rst_n] -path_delay max \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $ends] == 0} {
  fail "no timing path from rst_n"
}

set rows {}
set first_pins {}
set misses 0
set counts [dict create]
foreach path_end $ends {
  set pin [get_full_name [[$path_end vertex] pin]]
  set clock [$path_end target_clk]
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  set role [$path_end check_role]
  # The register side's clock is the only other one that rst_n may reach
  if {$clock_name eq "wb_clk"} {
    set verdict "register side"
  } elseif {[string match $first_stage $pin]} {
    set verdict "first stage"
    lappend first_pins $pin
  } else {
    set verdict "MISS"
    incr misses
  }
  dict incr counts $verdict
  lappend rows [format "%-13s %-8s %-10s %8.1f  %s" $verdict $clock_name $role [expr {[$path_end slack] * 1e12}] $pin]
}

set stream [open $report_file w]
puts $stream "Endpoints of the timing paths from rst_n, one path each ([llength $ends] endpoints)"
puts $stream [format "%-13s %-8s %-10s %8s  %s" verdict clock check "slack ps" endpoint]
foreach row [lsort $rows] {
  puts $stream $row
}
puts $stream ""
puts $stream "Worst path to each class"
close $stream
# A report deletes the path ends found above, so only their names are kept
foreach pin $first_pins {
  sta::redirect_file_append_begin $report_file
  report_checks -from [get_ports rst_n] -through [get_pins $pin] -path_delay max -format full
  sta::redirect_file_end
}
sta::redirect_file_append_begin $report_file
report_checks -from [get_ports rst_n] -to [get_clocks wb_clk] -path_delay max -format full
sta::redirect_file_end

set tally {}
dict for {verdict count} $counts {
  lappend tally "$count $verdict"
}
if {$misses > 0} {
  fail "$misses endpoints on clk beyond the first stage ([join $tally {, }]), see $report_file"
}
if {[dict get [dict merge {"first stage" 0} $counts] "first stage"] == 0} {
  fail "rst_n reaches no first stage matching $first_stage ([join $tally {, }])"
}
set line "$top reset paths PASS [join $tally {, }]"
set stream [open $summary_file w]
puts $stream $line
close $stream
puts $line
