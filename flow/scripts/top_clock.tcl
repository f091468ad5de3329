# ==============================================================================
# top_clock.tcl: top clock branches placed by their slack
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

# ------------------------------------------------------------------------------
# Timing nodes
# ------------------------------------------------------------------------------

# Each register branch, with its clock gates and SRAMs, each slice and the
# ports form one node. Paths inside a node keep their slack when the node's
# clock moves, so only paths between nodes count here. Slack is read with
# the port budgets of the built tree.
set balance_corner [lindex $::env(CORNERS) 0]
set hold_corner [lindex $::env(CORNERS) end]
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
set arrivals [measure_branches -placement]
set period [get_property [get_clocks clk] period]

set node_cells {}
set ::top_owner {}
set ::top_weights {}
dict for {name heads} $::top_branches {
  set cells {}
  set count 0
  foreach inst [branch_sinks $heads] {
    set cell [dict get $::top_instances $inst]
    lappend cells $cell
    dict set ::top_owner [get_full_name $cell] $name
    if {[is_register [$inst getMaster]]} {
      incr count
    }
  }
  dict set node_cells $name $cells
  dict set ::top_weights $name $count
}
dict for {name entry} $::top_slices {
  set cell [dict get $::top_instances [lindex $entry 0]]
  dict set node_cells $name [list $cell]
  dict set ::top_owner [get_full_name $cell] $name
  dict set ::top_weights $name 0
}

set node_ends {}
dict for {name cells} $node_cells {
  set ends {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {![regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      lappend ends $pin
    }
  }
  dict set node_ends $name $ends
}

# ------------------------------------------------------------------------------
# Slack between nodes
# ------------------------------------------------------------------------------

# A path of clk at both ends that no exception bounds
proc core_path {path} {
  if {[$path is_path_delay]} {
    return 0
  }
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $path $end]
    if {$clock in {"" NULL} || [get_name $clock] ne "clk"} {
      return 0
    }
  }
  return 1
}

# Worst slack from one node to each other node. Scan shift paths are left
# out: they run at the shift period, and a scan port pair through a slice
# only trades its input budget against its output budget.
proc cross_slacks {from to delay corner} {
  set worst {}
  foreach path [find_timing_paths -from $from -to $to -path_delay $delay -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {![core_path $path]} {
      continue
    }
    set pin [get_property $path endpoint]
    if {[regexp {(^|/)(SI|SE|scan_\w+|test_mode)(\[\d+\])?$} [get_full_name $pin]]} {
      continue
    }
    if {[$pin is_top_level_port]} {
      set node port
    } else {
      set name [get_full_name [$pin instance]]
      if {![dict exists $::top_owner $name]} {
        continue
      }
      set node [dict get $::top_owner $name]
    }
    set slack [get_property $path slack]
    if {![dict exists $worst $node] || $slack < [dict get $worst $node]} {
      dict set worst $node $slack
    }
  }
  return $worst
}

# The hold floor keeps a guard above the flow's margin for the skew that
# routing adds between branches
set routing_guard 15.0
set hold_floor [expr {$::env(HOLD_SLACK_MARGIN) + $routing_guard}]
set inputs [all_inputs -no_clocks]
set ::top_setup {}
set ::top_hold {}
dict for {name cells} $node_cells {
  set to [all_outputs]
  dict for {other ends} $node_ends {
    if {$other ne $name} {
      lappend to {*}$ends
    }
  }
  dict set ::top_setup $name [cross_slacks $cells $to max $balance_corner]
  dict set ::top_hold $name [cross_slacks $cells $to min $hold_corner]
}
set to [concat {*}[dict values $node_ends]]
dict set ::top_setup port [cross_slacks $inputs $to max $balance_corner]
dict set ::top_hold port [cross_slacks $inputs $to min $hold_corner]

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Registers on a port path of clk, whatever their slack. A path search
# frees the paths of the one before, so each is read in turn.
proc port_path_registers {paths registers} {
  foreach path $paths {
    if {![core_path $path]} {
      continue
    }
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set name [get_full_name [$pin instance]]
      if {[is_register [$inst getMaster]] && [dict exists $::top_owner $name]} {
        dict set registers $inst [dict get $::top_owner $name]
      }
    }
  }
  return $registers
}

set port_registers [port_path_registers \
  [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {}]
set port_registers [port_path_registers \
  [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] \
  $port_registers]

# Earliest, latest and summed arrival of each node's port registers
set ::top_ports {}
foreach corner $::env(CORNERS) {
  dict set ::top_ports $corner {}
}
dict for {inst node} $port_registers {
  dict for {corner time} [clock_arrival [dict get $::top_register_pins $inst]] {
    if {![dict exists $::top_ports $corner $node]} {
      dict set ::top_ports $corner $node [list $time $time 0.0 0]
    }
    lassign [dict get $::top_ports $corner $node] low high sum count
    dict set ::top_ports $corner $node [list [expr {min($low, $time)}] [expr {max($high, $time)}] \
      [expr {$sum + $time}] [incr count]]
  }
}

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Delay added to a node moves its hold corner arrival by the ratio of the
# corners' arrivals
set scales {}
foreach corner $::env(CORNERS) {
  set ratio [expr {[mean [lmap {name entry} $arrivals {lindex [dict get $entry $corner] 0}]] /
    [mean [lmap {name entry} $arrivals {lindex [dict get $entry $balance_corner] 0}]]}]
  dict set scales $corner $ratio
}
set ::top_hold_scale [dict get $scales $hold_corner]
set ::top_scales $scales

# Port registers stay within 5% of the period of their mean, less the
# routing guard, or within the spread that the common target gives if that
# is wider
set port_window [expr {0.05 * $period - $routing_guard}]

proc port_deviation {delays corner} {
  set ports [dict get $::top_ports $corner]
  set scale [dict get $::top_scales $corner]
  set sum 0.0
  set count 0
  dict for {node entry} $ports {
    lassign $entry low high total number
    set sum [expr {$sum + $total + $number * $scale * [dict get $delays $node]}]
    incr count $number
  }
  set mean [expr {$sum / max(1, $count)}]
  set worst 0.0
  dict for {node entry} $ports {
    lassign $entry low high
    set shift [expr {$scale * [dict get $delays $node]}]
    set worst [expr {max($worst, $high + $shift - $mean, $mean - $low - $shift)}]
  }
  return $worst
}

proc port_shift {delays} {
  set sum 0.0
  dict for {node weight} $::top_weights {
    set sum [expr {$sum + $weight * [dict get $delays $node]}]
  }
  return [expr {$sum / [tcl::mathop::+ {*}[dict values $::top_weights]]}]
}

# Worst setup in and out of a node, and the hold and port limits that it
# breaks, with the delay given for each node
proc node_balance {node delays} {
  dict set delays port [port_shift $delays]
  set slack_in {}
  set slack_out {}
  set broken {}
  dict for {from row} $::top_setup {
    dict for {to slack} $row {
      if {$to eq $node} {
        lappend slack_in [expr {$slack + [dict get $delays $to] - [dict get $delays $from]}]
      } elseif {$from eq $node} {
        lappend slack_out [expr {$slack + [dict get $delays $to] - [dict get $delays $from]}]
      }
    }
  }
  dict for {from row} $::top_hold {
    dict for {to slack} $row {
      if {$to ne $node && $from ne $node} {
        continue
      }
      set hold [expr {$slack - $::top_hold_scale * ([dict get $delays $to] - [dict get $delays $from])}]
      if {$hold < [dict get $::top_hold_limits $from $to] - 0.01} {
        lappend broken "hold $from to $to"
      }
    }
  }
  foreach corner [dict keys $::top_ports] {
    if {[port_deviation $delays $corner] > [dict get $::top_port_limits $corner] + 0.01} {
      lappend broken "port registers at $corner"
    }
  }
  set in [expr {[llength $slack_in] ? [tcl::mathfunc::min {*}$slack_in] : $::top_setup_limit}]
  set out [expr {[llength $slack_out] ? [tcl::mathfunc::min {*}$slack_out] : $::top_setup_limit}]
  return [list [expr {min($in, $out, $::top_setup_limit)}] $in $out $broken]
}

# Every node starts at the latest arrival, the old common target
set start [tcl::mathfunc::max {*}[lmap {name entry} $arrivals {lindex [dict get $entry $balance_corner] 0}]]
set delays {}
dict for {name entry} $arrivals {
  dict set delays $name [expr {$start - [lindex [dict get $entry $balance_corner] 0]}]
}

# Setup beyond a quarter period is out of reach of any move here
set ::top_setup_limit [expr {$period / 4.0}]

# Hold may not fall below the floor, or below its value at the common target
# where that is already lower, because padding a functional path for hold
# would take back the setup that the move gains
set ::top_hold_limits {}
set initial $delays
dict set initial port [port_shift $delays]
dict for {from row} $::top_hold {
  dict for {to slack} $row {
    set hold [expr {$slack - $::top_hold_scale * ([dict get $initial $to] - [dict get $initial $from])}]
    dict set ::top_hold_limits $from $to [expr {min($hold_floor, $hold)}]
  }
}
set ::top_port_limits {}
foreach corner [dict keys $::top_ports] {
  dict set ::top_port_limits $corner [expr {max($port_window, [port_deviation $delays $corner])}]
}

# Each node in turn takes the move, within a quarter period, that gives the
# best of its worst setup in and out, until no move exceeds 1 ps
set reach [expr {int($::top_setup_limit)}]
for {set sweep 1} {$sweep <= 20} {incr sweep} {
  set largest 0.0
  dict for {name entry} $arrivals {
    set best_move 0.0
    set best [node_balance $name $delays]
    for {set move [expr {-$reach}]} {$move <= $reach} {incr move} {
      set trial [dict replace $delays $name [expr {[dict get $delays $name] + $move}]]
      set result [node_balance $name $trial]
      if {[llength [lindex $result 3]] > 0} {
        continue
      }
      if {[llength [lindex $best 3]] > 0 || [lindex $result 0] > [lindex $best 0] + 0.01
          || ([lindex $result 0] > [lindex $best 0] - 0.01 && abs($move) < abs($best_move))} {
        set best $result
        set best_move $move
      }
    }
    dict set delays $name [expr {[dict get $delays $name] + $best_move}]
    set largest [expr {max($largest, abs($best_move))}]
  }
  if {$largest < 1.0} {
    break
  }
}

# The tree can only add delay, so the common level rises until the earliest
# node needs none
set lowest [tcl::mathfunc::min {*}[dict values $delays]]
dict for {name delay} $delays {
  dict set delays $name [expr {$delay - $lowest}]
}
set targets {}
puts "top_clock: node targets in ps at $balance_corner, with the limits that stop a further move"
dict for {name entry} $arrivals {
  set arrival [lindex [dict get $entry $balance_corner] 0]
  dict set targets $name [expr {$arrival + [dict get $delays $name]}]
  lassign [node_balance $name $delays] worst in out
  set limits {}
  foreach {side move} {earlier -1 later 1} {
    set broken [lindex [node_balance $name [dict replace $delays $name [expr {[dict get $delays $name] + $move}]]] 3]
    if {[llength $broken] > 0} {
      lappend limits "$side: [join [lsort -unique $broken] {, }]"
    }
  }
  set ports [expr {[dict exists $::top_ports $balance_corner $name] ?
    [lindex [dict get $::top_ports $balance_corner $name] 3] : 0}]
  puts [format "  %-8s arrival %6.1f  target %6.1f  setup in %7.1f  out %7.1f  port registers %4d  %s" \
    $name $arrival [dict get $targets $name] $in $out $ports [join $limits {; }]]
}
foreach corner [dict keys $::top_ports] {
  puts [format "top_clock: %s port registers within %.1f ps of their mean, limit %.1f" $corner \
    [port_deviation $delays $corner] [dict get $::top_port_limits $corner]]
}

# ------------------------------------------------------------------------------
# Delay stages
# ------------------------------------------------------------------------------

# Each branch is delayed to its target at the first corner by stages in front
# of its heads. A slice's stages go ahead of its pin driver, which carries the
# pin's load. The stage delay is learnt for each branch, and the first round
# falls short rather than overshoot.
set delay_cell [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_CELL)] 0]
set stage_delay $::env(TOP_CLOCK_STAGE_PS)
set added 0
set gains {}

for {set round 1} {$round <= 6} {incr round} {
  set inserted {}
  dict for {name entry} $arrivals {
    set step [expr {[dict exists $gains $name] ? [dict get $gains $name] : $stage_delay}]
    set deficit [expr {[dict get $targets $name] - [lindex [dict get $entry $balance_corner] 0]}]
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

puts [format "top_clock: %d delay stages, common level %.1f ps" $added [expr {$start - $lowest}]]
report_branches -placement
