# ==============================================================================
# top_clock.tcl: top clock branches balanced against the slices
# ==============================================================================

source $::env(FECD_SCRIPTS)/top_arrivals.tcl

# Every branch is delayed up to the latest one at the first corner, by delay
# stages in front of its heads. A slice's stages go ahead of its pin driver,
# which carries the pin's load. The stage delay is learnt for each branch,
# and the first round falls short rather than raise the target.
set balance_corner [lindex $::env(CORNERS) 0]
set delay_cell [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_CELL)] 0]
set stage_delay $::env(TOP_CLOCK_STAGE_PS)
set added 0
set gains {}

set arrivals [measure_branches -placement]
set target [tcl::mathfunc::max {*}[lmap {name entry} $arrivals {lindex [dict get $entry $balance_corner] 0}]]
for {set round 1} {$round <= 6} {incr round} {
  set inserted {}
  dict for {name entry} $arrivals {
    set step [expr {[dict exists $gains $name] ? [dict get $gains $name] : $stage_delay}]
    set deficit [expr {$target - [lindex [dict get $entry $balance_corner] 0]}]
    set stages [expr {$round == 1 ? int($deficit / $step) : round($deficit / $step)}]
    if {$deficit <= $step / 2.0 || $stages == 0} {
      continue
    }
    if {[dict exists $::top_slices $name]} {
      set heads [list [lindex [dict get $::top_slices $name] 1]]
    } else {
      set heads [dict get $::top_branches $name]
    }

    # The builder's copies of a tap can hang on nets of their own, so each
    # head gets its own chain
    foreach head $heads {
      lassign [$head getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $head A] -buffer_name clkdelay_$name \
          -net_name clkdelay_${name}_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      }
    }
    dict set inserted $name [list $stages [lindex [dict get $entry $balance_corner] 0]]
    incr added $stages
  }
  if {[dict size $inserted] == 0} {
    break
  }

  set arrivals [measure_branches -placement]
  dict for {name entry} $inserted {
    lassign $entry stages before
    set gain [expr {([lindex [dict get $arrivals $name $balance_corner] 0] - $before) / $stages}]
    if {$gain > 1.0} {
      dict set gains $name $gain
    }
  }
  puts [format "top_clock: round %d, %d branches delayed, %.1f ps a stage" $round [dict size $inserted] \
    [expr {[dict size $gains] > 0 ? [mean [dict values $gains]] : $stage_delay}]]
}

puts [format "top_clock: %d delay stages to a target of %.1f ps" $added $target]
report_branches -placement
