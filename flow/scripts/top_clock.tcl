# ==============================================================================
# top_clock.tcl: top clock branches balanced against the slices
# ==============================================================================

source $::env(FECD_SCRIPTS)/top_arrivals.tcl
source $::env(FECD_SCRIPTS)/scan_util.tcl

# ------------------------------------------------------------------------------
# Clock gate copies without a tree
# ------------------------------------------------------------------------------

# The builder copies a clock gate whose registers stand far from it, and can
# leave the copy's net without a tree, so that one gate drives 90 registers
# with a 1.4 ns edge. Such registers get a buffer for each group of 16, in
# order along the net from west to east.
estimate_parasitics -placement
set group_size 16
set group_cell [lindex $::env(CTS_BUF_LIST) 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_register [[$iterm getInst] getMaster]]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $x $y [$iterm getInst]]
    }
  }
  if {[llength $sinks] <= $group_size} {
    continue
  }
  set sinks [lsort -integer -index 0 $sinks]
  set groups [expr {int(ceil([llength $sinks] / double($group_size)))}]
  set per_group [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / [llength $members] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members] / 1000.0}]
    set pins [lmap member $members {get_pins "[[lindex $member 2] getName]/CLK"}]
    insert_buffer -buffer_cell $group_cell -load_pins $pins -buffer_name clkgroup \
      -net_name clkgroup_net -location [list $x $y]
  }

  # The gate is an x1 cell, so a root buffer beside it drives the groups
  set root_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(TOP_CLOCK_TAP_CELL) -load_pins $root_pins -buffer_name clkgroup_root \
    -net_name clkgroup_root_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  puts "top_clock: [$net getName] drove [llength $sinks] registers, now a root and $groups group buffers"
}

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
