# ==============================================================================
# flat_timing.tcl: flat timing of a top and its slices
# ==============================================================================

# One mode and one corner a session, because OpenSTA mixes a generated clock's
# latency between corners and an SDC can't be unread.
set top      $::env(FLAT_TOP)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLAT_CORNER)
set out      $::env(FLAT_OUT)
set no_spef  [expr {[info exists ::env(FLAT_NO_SPEF)] && $::env(FLAT_NO_SPEF) ne "0"}]
set path_count 3

# Drivers allowed without parasitics, for unloaded ports and the like
set unannotated_limit 10

file mkdir $out
set report $out/report.txt
set summary_file $out/summary.txt
file delete -force $report $summary_file

proc fail {message} {
  set line [format "%-10s %-6s %-5s FAIL %s" $::top $::mode $::corner $message]
  set stream [open $::summary_file w]
  puts $stream $line
  close $stream
  puts $line
  exit 1
}

proc section {title} {
  set rule [string repeat - 78]
  puts "\n$rule\n$title\n$rule"
}

proc ps {value} {
  format %.1f $value
}

# Progress in the session log
set run_start [clock seconds]
proc step {name} {
  puts [format "flat_timing: %4d s  %s" [expr {[clock seconds] - $::run_start}] $name]
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The SDC's flow and view branches must stay closed for sign-off figures
unset -nocomplain ::env(FECD_FLOW) ::env(FECD_VIEWS)

set inputs [dict create \
  "top netlist"   $::env(FLAT_TOP_NETLIST) \
  "slice netlist" $::env(FLAT_SLICE_NETLIST) \
  "constraints"   $::env(FLAT_SDC)]
set index 0
foreach library $::env(FLAT_LIBS) {
  dict set inputs "liberty [incr index]" $library
}
if {$index == 0} {
  fail "no Liberty file given for corner $corner"
}
if {!$no_spef} {
  dict set inputs "top SPEF" $::env(FLAT_TOP_SPEF)
  dict set inputs "slice SPEF" $::env(FLAT_SLICE_SPEF)
}
dict for {role path} $inputs {
  if {![file readable $path]} {
    fail "missing $role $path"
  }
}

# ------------------------------------------------------------------------------
# Libraries and netlists
# ------------------------------------------------------------------------------

step "reading Liberty"

# Timing groups on output pins of a few ASAP7 cells, harmless
suppress_msg 1212

# The standard cells come first, so that ps and fF, as the SDC is written,
# become the session's units before the SRAM's ns and pF view is read
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
if {[sta::unit_scale_abbreviation time] ne "p"} {
  fail "the first Liberty file is not in ps"
}

step "reading netlists"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)

# A module left without a definition is only a warning to the linker
sta::redirect_string_begin
set link_error [catch {link_design -no_black_boxes $top} message]
set link_report [sta::redirect_string_end]
puts $link_report
if {$link_error} {
  fail "link: [lindex [split $message \n] 0]"
}
if {[regexp -line {module \S+ not found for instance \S+} $link_report unlinked]} {
  fail "link: $unlinked"
}
if {[catch {get_cells -hierarchical -filter "ref_name == fecd_slice"} slices]} {
  fail "link: [lindex [split $slices \n] 0]"
}
if {[llength $slices] == 0} {
  fail "no fecd_slice instance in $top"
}
set slice_paths {}
foreach slice $slices {
  lappend slice_paths [get_full_name $slice]
}
set slice_paths [lsort $slice_paths]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

if {$no_spef} {
  set warning "WARNING: no SPEF read, wires have no delay, so these figures are not sign-off figures"
  puts $warning
} else {
  step "reading SPEF"
  read_spef $::env(FLAT_TOP_SPEF)
  foreach path $slice_paths {
    read_spef -path $path $::env(FLAT_SLICE_SPEF)
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  # A driver without loads (an unread input, a tree's dummy load) needs no
  # parasitics and is not counted
  set unannotated 0
  set listed {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[get_ports -quiet $name] ne ""} {
      set nets [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set nets [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      fail "unparsed line in the annotation report: $name"
    }
    set loads 0
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads > 0} {
      incr unannotated
      lappend listed $name
    }
  }
  if {$unannotated > $unannotated_limit} {
    puts [join [lrange $listed 0 40] \n]
    fail "$unannotated drivers without full parasitics (limit $unannotated_limit)"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Clock-path slew limits are taken down by clock as the SDC is read, to check
# them at every pin of the tree below ("*" where the SDC names no clock)
set clock_slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set value [lsearch -inline -regexp $args {^[0-9.eE+-]+$}]
    set clocks {}
    foreach object [lindex $args end] {
      if {[string match *_p_Clock $object]} {
        lappend clocks [get_name $object]
      }
    }
    foreach clock [expr {[llength $clocks] ? $clocks : "*"}] {
      dict lappend ::clock_slew_limits $clock $value
    }
  }
  uplevel 1 [list flat_set_max_transition {*}$args]
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, as in
# shift mode, which leaves every register behind it untimed. Such an SE pin is
# set to 0 instead, so that the clock is timed through the same cell with its
# enable left free. This follows each case analysis of the SDC, so that its
# mean clock arrival already counts those registers.
suppress_msg 1521
set freed_gates 0
proc free_clock_gates {} {
  set held {}
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
        lappend held $pin
      }
    }
  }
  if {[llength $held]} {
    flat_set_case_analysis 0 $held
    incr ::freed_gates [llength $held]
  }
}
rename set_case_analysis flat_set_case_analysis
proc set_case_analysis {args} {
  uplevel 1 [list flat_set_case_analysis {*}$args]
  free_clock_gates
}

step "reading constraints"
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}
foreach command {set_max_transition set_case_analysis} {
  rename $command {}
  rename flat_$command $command
}

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

step "slack"
sta::redirect_file_begin $report
puts "Flat timing of $top, mode $mode, corner $corner"
if {$no_spef} {
  puts $warning
}
puts "Slices: [join $slice_paths {, }]"
dict for {role path} $inputs {
  puts [format "%-14s %s" $role $path]
}
if {$freed_gates} {
  puts "Clock gates timed with SE at 0 in place of 1: $freed_gates"
}
if {!$no_spef} {
  section "Parasitic annotation"
  set lines [split [string trim $annotation] \n]
  puts [join [lrange $lines 0 49] \n]
  if {[llength $lines] > 50} {
    puts "... [expr {[llength $lines] - 50}] more lines"
  }
}

section "Slack"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns  [worst_slack -min]
set hold_tns  [total_negative_slack -min]
puts [format "%-6s %10s %12s" check WNS TNS]
puts [format "%-6s %10s %12s" setup [ps $setup_wns] [ps $setup_tns]]
puts [format "%-6s %10s %12s" hold [ps $hold_wns] [ps $hold_tns]]

section "Worst setup paths"
report_checks -path_delay max -format full_clock_expanded -group_path_count $path_count \
  -fields {slew capacitance fanout} -digits 1
section "Worst hold paths"
report_checks -path_delay min -format full_clock_expanded -group_path_count $path_count \
  -fields {slew capacitance fanout} -digits 1

step "unconstrained endpoints"
section "Unconstrained endpoints"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_text [sta::redirect_string_end]
set unconstrained 0
regexp {(\d+) unconstrained endpoints?} $unconstrained_text -> unconstrained
puts $unconstrained_text
puts "Count: $unconstrained"
sta::redirect_file_end

# ------------------------------------------------------------------------------
# Clock arrival across levels
# ------------------------------------------------------------------------------

# The level a pin belongs to: the slice whose path it starts with, or the top
proc level {name} {
  foreach path $::slice_paths {
    if {[string first "$path/" $name] == 0} {
      return $path
    }
  }
  return $::top
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [lindex $sorted 0] $mean [lindex $sorted end]
}

# Early and late latency of the rising clk edge at a clock pin, in ps, or
# nothing where no rising edge arrives
proc arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::arrivals $name]} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]
        && abs($early) < 1e9 && abs($late) < 1e9} {
      dict set ::arrivals $name [list $early $late]
    } else {
      puts "flat_timing: no rising clock edge at $name ($early, $late)"
      dict set ::arrivals $name {}
    }
  }
  dict get $::arrivals $name
}

# The clock pin of the register behind a path's start or end
proc clock_pin {pin} {
  if {[get_property $pin is_register_clock]} {
    return $pin
  }
  foreach other [get_pins -of_objects [sta::Pin_instance $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# Register checks and output delays on clk, one path an endpoint
proc clk_checks {check args} {
  set found {}
  foreach end [find_timing_paths {*}$args -path_delay $check \
                 -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set launch_clock [get_property $end startpoint_clock]
    set capture_clock [get_property $end endpoint_clock]
    if {!([$end is_check] || [$end is_output_delay]) || $launch_clock eq "" || $capture_clock eq ""
        || [get_name $launch_clock] ne "clk" || [get_name $capture_clock] ne "clk"} {
      continue
    }
    lappend found $end
  }
  return $found
}

if {$mode eq "func"} {
  step "clock arrival"
  set arrivals {}
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
    dict set sinks [get_full_name $pin] [list register $pin]
  }
  foreach {master kind} {fakeram7_64x256 SRAM ICG* "clock gate"} {
    foreach cell [get_cells -hierarchical -filter "ref_name =~ $master"] {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock] && [get_property $pin direction] eq "input"} {
          dict set sinks [get_full_name $pin] [list $kind $pin]
        }
      }
    }
  }

  # Every sink's arrival, for a look beyond the summary
  set late_by_level {}
  set early_by_level {}
  set registers {}
  set stream [open $out/clock_arrivals.txt w]
  puts $stream [format "%-10s %-10s %-10s %s" early late kind pin]
  dict for {name sink} $sinks {
    lassign $sink kind pin
    set times [arrival $pin]
    if {$times eq ""} {
      continue
    }
    lassign $times early late
    puts $stream [format "%-10s %-10s %-10s %s" [ps $early] [ps $late] [string map {" " _} $kind] $name]
    dict lappend late_by_level [level $name] $late
    dict lappend early_by_level [level $name] $early
    if {$kind eq "register"} {
      lappend registers [expr {($early + $late) / 2}]
    }
  }
  close $stream

  sta::redirect_file_append_begin $report
  section "Clock arrival by level"
  puts "Latency of the rising clk edge from the clk port at every register, SRAM"
  puts "and clock-gate clock pin of a level, in ps. Min, mean and max are taken"
  puts "over the late (slowest) arrivals, early is the fastest arrival in the"
  puts "level, and spread is max less early, the widest skew that two pins of the"
  puts "level can see. All figures carry the SDC's derates, and every pin's"
  puts "arrival is listed in clock_arrivals.txt beside this report."
  puts ""
  puts [format "%-36s %6s %8s %8s %8s %8s %8s" level pins min mean max early spread]
  foreach level [concat [list $top] $slice_paths {all}] {
    if {$level eq "all"} {
      set late [concat {*}[dict values $late_by_level]]
      set early [concat {*}[dict values $early_by_level]]
      set label "all levels"
    } elseif {[dict exists $late_by_level $level]} {
      set late [dict get $late_by_level $level]
      set early [dict get $early_by_level $level]
      set label $level
    } else {
      puts [format "%-36s %6d" $level 0]
      continue
    }
    lassign [statistics $late] low mean high
    set earliest [lindex [lsort -real $early] 0]
    puts [format "%-36s %6d %8s %8s %8s %8s %8s" $label [llength $late] \
      [ps $low] [ps $mean] [ps $high] [ps $earliest] [ps [expr {$high - $earliest}]]]
  }
  set latency_mean $mean
  sta::redirect_file_end

  step "port registers"

  # Registers on the top's own ports, against the mean over every register
  sta::redirect_file_append_begin $report
  section "Clock arrival at the top's port registers"
  lassign [statistics $registers] - register_mean -
  set port_pins {}
  foreach end [clk_checks max -from [all_inputs -no_clocks]] {
    set pin [get_property $end endpoint_clock_pin]
    dict set port_pins [get_full_name $pin] [list input $pin]
  }
  foreach end [clk_checks max -to [all_outputs]] {
    set pin [clock_pin [get_property $end startpoint]]
    if {$pin ne ""} {
      dict set port_pins [get_full_name $pin] [list output $pin]
    }
  }
  puts "Registers that capture from a top input port or launch to a top output"
  puts "port on clk. Each register's arrival is taken midway between early and"
  puts "late, and offset is its distance from the mean of all registers of every"
  puts "level ([ps $register_mean] ps), in ps."
  puts ""
  puts [format "%-8s %6s %8s %8s %8s %8s" side pins min mean max offset]
  foreach side {input output} {
    set values {}
    dict for {name port_pin} $port_pins {
      lassign $port_pin kind pin
      if {$kind eq $side && [arrival $pin] ne ""} {
        lassign [arrival $pin] early late
        lappend values [expr {($early + $late) / 2}]
      }
    }
    if {[llength $values] == 0} {
      puts [format "%-8s %6d" $side 0]
      continue
    }
    lassign [statistics $values] low mean high
    set offset [expr {max(abs($low - $register_mean), abs($high - $register_mean))}]
    puts [format "%-8s %6d %8s %8s %8s %8s" $side [llength $values] \
      [ps $low] [ps $mean] [ps $high] [ps $offset]]
  }
  sta::redirect_file_end

  step "slice boundary"

  # Boundary paths: into each slice from the top's registers, and out of it
  # to the top's registers
  sta::redirect_file_append_begin $report
  section "Clock skew at the slice boundary"
  puts "Paths that cross a slice port between a register of the top and one of"
  puts "the slice, one path an endpoint, in ps. Launch and capture are the mean clock"
  puts "arrivals at the two ends as the check takes them (late launch and early"
  puts "capture for setup, the reverse for hold). Skew is capture less launch for"
  puts "each path, without reconvergence credit, so a positive hold skew eats"
  puts "hold margin and a negative setup skew eats setup margin. Slack is the"
  puts "worst over the paths."
  puts ""
  puts [format "%-24s %-4s %-5s %6s %8s %8s %8s %8s %8s" slice side check paths \
    launch capture "skew min" "skew max" slack]
  foreach path $slice_paths {
    foreach side {in out} {
      set ports {}
      foreach pin [get_pins $path/*] {
        set direction [get_property $pin direction]
        if {($side eq "in" && $direction eq "input" && [get_property $pin name] ne "clk")
            || ($side eq "out" && $direction eq "output")} {
          lappend ports $pin
        }
      }
      foreach check {max min} {
        set launch {}
        set capture {}
        set skews {}
        set slack ""
        foreach end [clk_checks $check -through $ports] {
          set launch_pin [clock_pin [get_property $end startpoint]]
          if {$launch_pin eq ""} {
            continue
          }
          set launch_times [arrival $launch_pin]
          set capture_times [arrival [get_property $end endpoint_clock_pin]]
          if {$launch_times eq "" || $capture_times eq ""} {
            continue
          }
          lassign $launch_times early late
          set from [expr {$check eq "max" ? $late : $early}]
          lassign $capture_times early late
          set to [expr {$check eq "max" ? $early : $late}]
          lappend launch $from
          lappend capture $to
          lappend skews [expr {$to - $from}]
          set value [sta::time_sta_ui [$end slack]]
          if {$slack eq "" || $value < $slack} {
            set slack $value
          }
        }
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        if {[llength $skews] == 0} {
          puts [format "%-24s %-4s %-5s %6d" $path $side $name 0]
          continue
        }
        lassign [statistics $launch] - launch_mean -
        lassign [statistics $capture] - capture_mean -
        lassign [statistics $skews] skew_low - skew_high
        puts [format "%-24s %-4s %-5s %6d %8s %8s %8s %8s %8s" $path $side $name \
          [llength $skews] [ps $launch_mean] [ps $capture_mean] [ps $skew_low] \
          [ps $skew_high] [ps $slack]]
      }
    }
  }
  sta::redirect_file_end

  step "clock skew"
  sta::redirect_file_append_begin $report
  section "Clock skew and latency, OpenSTA"
  puts "report_clock_skew gives the worst skew over every timed register pair"
  puts "(capture less launch arrival, with reconvergence pessimism removed), and"
  puts "report_clock_latency the range of each clock's latency over its sinks."
  puts ""
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  sta::redirect_file_end
}

# ------------------------------------------------------------------------------
# Clock-tree slew
# ------------------------------------------------------------------------------

step "clock-tree slew"
sta::redirect_file_append_begin $report
section "Clock-tree slew"
set slew_over 0
if {[dict size $clock_slew_limits] == 0} {
  puts "The SDC sets no set_max_transition -clock_path, so clock slew is not checked."
} else {
  dict for {clock values} $clock_slew_limits {
    puts "Limit on $clock: [ps [tcl::mathfunc::min {*}$values]] ps"
  }
  set worst_slew 0
  set worst_pin ""
  set tree_pins 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::Pin_is_leaf $pin] || ![sta::is_clock $pin]} {
      continue
    }
    set limits {}
    foreach clock [concat [get_property $pin clocks] *] {
      set name [expr {$clock eq "*" ? "*" : [get_name $clock]}]
      if {[dict exists $clock_slew_limits $name]} {
        lappend limits {*}[dict get $clock_slew_limits $name]
      }
    }
    if {[llength $limits] == 0} {
      continue
    }
    incr tree_pins
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > [tcl::mathfunc::min {*}$limits]} {
      incr slew_over
      if {$slew_over <= 20} {
        puts "over: [get_full_name $pin] [ps $slew] ps"
      }
    }
  }
  puts "$tree_pins pins, $slew_over over the limit, worst [ps $worst_slew] ps at $worst_pin"
}
sta::redirect_file_end

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

set failures {}
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}
if {$unconstrained > 0} {
  lappend failures unconstrained
}
if {$slew_over > 0} {
  lappend failures "clock slew"
}
set verdict [expr {[llength $failures] ? "FAIL [join $failures {, }]" : "PASS"}]

set latency [expr {$mode eq "func" ? [ps $latency_mean] : "-"}]
set line [format "%-10s %-6s %-5s %9s %12s %9s %12s %13d %9s  %s" $top $mode $corner \
  [ps $setup_wns] [ps $setup_tns] [ps $hold_wns] [ps $hold_tns] $unconstrained $latency $verdict]
if {$no_spef} {
  append line " (no SPEF)"
}
set stream [open $summary_file w]
puts $stream $line
close $stream
puts $line

if {[llength $failures]} {
  exit 1
}
