# ==============================================================================
# slice_eco.tcl: clock and timing ECO on the routed slice
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ------------------------------------------------------------------------------
# Routed database, constraints and parasitics
# ------------------------------------------------------------------------------

set source $::env(ECO_SOURCE)
read_db $source.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
source $::env(LAYER_PARASITICS_FILE)

source $::env(FECD_SCRIPTS)/eco_estimate.tcl

# The estimate goes first, so that nets the ECO changes are estimated again
# while the extracted parasitics hold for the rest
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source.spef
}

proc eco_timing {step} {
  puts "eco: timing after $step"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  report_check_types -max_slew -violators
  puts "eco: [sta::max_slew_violation_count] slew violations"
  report_checks -path_delay max -fields {slew cap} -digits 1
}
eco_timing "loading"

# ------------------------------------------------------------------------------
# Clock queries
# ------------------------------------------------------------------------------

# Arrivals are late rise arrivals, which with both corners loaded are the
# slow corner's
proc eco_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc eco_distance {x0 y0 x1 y1} {
  return [expr {(abs($x0 - $x1) + abs($y0 - $y1)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Ungated tree, through buffers only
proc eco_ungated_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [$inst getFirstOutput]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [$out getNet]
      }
    }
  }
  return $found
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc eco_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Flip-flop clock pins below a net
proc eco_flop_clocks {net} {
  set pins {}
  foreach leaf [eco_ungated_nets $net] {
    foreach iterm [$leaf getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend pins [eco_sta_pin $iterm]
      }
    }
  }
  return $pins
}

# A connection made in the database leaves both nets without parasitics.
# They are estimated again before the next arrival is read.
proc eco_reconnect {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    if {$changed ne "NULL"} {
      est::estimate_parasitic_net [get_nets [$changed getName]]
    }
  }
  sta::delays_invalid
}

# Inserted buffer taken out again
proc eco_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      eco_reconnect $iterm $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
  sta::delays_invalid
}

# Parasitics estimated again on every net of a new or moved cell
proc eco_estimate_inst {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  sta::delays_invalid
}

# Clock buffer made in the database in front of the given input pins, which
# share one net. After the extracted parasitics are read a second time,
# insert_buffer stops on EST-0104, so the buffers of the second round's steps
# are made here.
set eco_buffer_count 0
proc eco_buffer {iterms name x y} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set input [[lindex $iterms 0] getNet]
  # Names of an earlier round's buffers are taken: the count goes past them
  set index [incr ::eco_buffer_count]
  while {[$block findInst ${name}_$index] ne "NULL" || [$block findNet ${name}_${index}_net] ne "NULL"} {
    set index [incr ::eco_buffer_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_buffer] ${name}_$index]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_${index}_net]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input
  [$inst getFirstOutput] connect $net
  eco_estimate_inst $inst
  return $inst
}

# Buffer taken out of the netlist without deleting it: its loads go back to
# its input net and its input is left open. Nets deleted here would stay in
# the estimator's list of nets to update, and the next repair would stop on
# EST-0104; such buffers are deleted after repair.
proc eco_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      eco_reconnect $iterm $input
    }
  }
  [$inst findITerm A] disconnect
  est::estimate_parasitic_net [get_nets [$input getName]]
  est::estimate_parasitic_net [get_nets [$output getName]]
  sta::delays_invalid
  lappend ::eco_dangling $inst
}

# Arrival excess beyond 20 ps of a target
proc eco_spread {pins target} {
  set excess 0.0
  foreach pin $pins {
    set excess [expr {$excess + max(0.0, abs([eco_arrival $pin] - $target) - 20.0)}]
  }
  return $excess
}

# Flip-flop clock pins
set flop_clocks {}
foreach pin [get_pins -of [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set master [[sta::sta_to_db_inst [get_cells -of $pin]] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend flop_clocks $pin
  }
}
proc eco_flop_mean {} {
  return [eco_mean [lmap pin $::flop_clocks { eco_arrival $pin }]]
}

# Port registers in mode func
set port_inputs [get_ports -filter "direction == input" {row_* cfg_* rst_n}]
set port_outputs [get_ports {dec_* ev_*}]
set port_registers {}
foreach pin [get_pins -quiet [get_fanout -from $port_inputs -endpoints_only -flat]] {
  dict set port_registers [get_full_name [get_cells -of $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [get_full_name [get_cells -of $pin]] 1
  }
}
set port_clocks {}
foreach name [dict keys $port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin ne "" && [lsearch -exact $flop_clocks $pin] >= 0} {
    lappend port_clocks $pin
  }
}

proc eco_port_report {label} {
  set mean [eco_flop_mean]
  set arrivals [lmap pin $::port_clocks { eco_arrival $pin }]
  set slews [lmap pin $::port_clocks { get_property $pin slew_max }]
  set order [lsort -real -indices $arrivals]
  set first [lindex $::port_clocks [lindex $order 0]]
  set last [lindex $::port_clocks [lindex $order end]]
  puts [format "eco: %s: flop mean %.1f ps, %d port registers from %.1f ps (%s) to %.1f ps (%s), clock slew up to %.1f ps" \
    $label $mean [llength $arrivals] [eco_arrival $first] [get_full_name $first] [eco_arrival $last] [get_full_name $last] \
    [tcl::mathfunc::max {*}$slews]]
}

# Placement and connections before the ECO
set placed_before {}
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]
}

proc eco_changed_nets {} {
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::nets_before $name] ||
        [dict get $::nets_before $name] ne [lsort -integer [lmap iterm [$net getITerms] { $iterm getId }]]} {
      lappend changed $net
    }
  }
  return $changed
}

# Trials leave estimates on nets that end up as they were. Those take the
# extracted parasitics again, and only changed nets keep an estimate.
proc eco_restore_parasitics {} {
  # A full estimate first empties the estimator's list of nets to update,
  # which edits made in the database fill (repair stops on EST-0104 when it
  # is not empty), as at the start of the script
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::source.spef
  }
  set changed [eco_changed_nets]
  foreach net $changed {
    if {![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  sta::delays_invalid
  puts "eco: extracted parasitics read again, [llength $changed] changed nets estimated"
}

set clock_root [[[$block findBTerm clk] getNet] getName]
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set clock_margin [expr {[info exists ::env(ECO_PORT_SKEW_PS)] ? $::env(ECO_PORT_SKEW_PS) : 40}]
set sram_arrivals_before {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
    dict set sram_arrivals_before [$inst getName] [eco_arrival [get_pins "[$inst getName]/clk"]]
  }
}
eco_port_report "before"

# ------------------------------------------------------------------------------
# Repeaters of an earlier round
# ------------------------------------------------------------------------------

# A second round on an ECO layout takes the first round's clock repeaters out
# before it looks for late leaves, so that the leaves are fed again from the
# tree as it was built (ECO_REMOVE_REPEATERS = 1)
# The repeaters are bypassed here and deleted after repair (eco_bypass)
set eco_dangling {}
if {[info exists ::env(ECO_REMOVE_REPEATERS)] && $::env(ECO_REMOVE_REPEATERS)} {
  foreach inst [$block getInsts] {
    if {[string match eco_clock_repeater* [$inst getName]]} {
      set input [[$inst findITerm A] getNet]
      eco_bypass $inst
      puts "eco: repeater [$inst getName] of an earlier round taken out, its leaves back on [$input getName]"
    }
  }
  eco_restore_parasitics
  eco_port_report "after earlier repeaters taken out"
}

# ------------------------------------------------------------------------------
# Clock gate delays
# ------------------------------------------------------------------------------

# ECO_GATE_DELAY lists clock gates and a number of clock buffers, each put in
# series between the gate's output and its tree. A gated branch that is
# clocked well ahead of the registers that launch into it takes the delay
# (run S6: the drain's data branch, 96 ps ahead of u_drain.source).
if {[info exists ::env(ECO_GATE_DELAY)]} {
  foreach {gate_name stages} $::env(ECO_GATE_DELAY) {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL"} {
      error "eco: clock gate $gate_name not found"
    }
    set gclk [$gate findITerm GCLK]
    set loads [lmap iterm [[$gclk getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set sinks [eco_flop_clocks [$gclk getNet]]
    set before [eco_mean [lmap pin $sinks { eco_arrival $pin }]]
    lassign [$gclk getAvgXY] ok gx gy
    set units [$block getDbUnitsPerMicron]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set delay [eco_buffer $loads eco_gate_delay [expr {$gx / double($units)}] [expr {$gy / double($units)}]]
      set loads [list [$delay findITerm A]]
    }
    puts [format "eco: %s: %d delay stages, %d registers from %.1f to %.1f ps" $gate_name $stages \
      [llength $sinks] $before [eco_mean [lmap pin $sinks { eco_arrival $pin }]]]
  }
  eco_restore_parasitics
  eco_port_report "after gate delays"
}

# ------------------------------------------------------------------------------
# SRAM clock drivers
# ------------------------------------------------------------------------------

# Each SRAM clock pin (25 fF) gets a buffer of its own beside it, so that the
# register leaf it hung on loses the load and the long wire. A slice whose
# tree step already hung each SRAM at its own arrival (sram_clock.tcl) leaves
# this step and the arrival step below out with ECO_SRAM_CLOCK = 0.
set sram_buffers {}
set sram_clock_step [expr {![info exists ::env(ECO_SRAM_CLOCK)] || $::env(ECO_SRAM_CLOCK)}]
puts "eco: SRAM clock step [expr {$sram_clock_step ? {on} : {off}}]"
foreach inst [$block getInsts] {
  if {!$sram_clock_step || [[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok x y
  set units [$block getDbUnitsPerMicron]
  set buffer [insert_buffer -load_pins [eco_sta_pin $iterm] -buffer_cell $clock_buffer \
    -location [list [expr {$x / double($units) - 1.5}] [expr {$y / double($units)}]] \
    -buffer_name eco_sram_clock -net_name eco_sram_clock]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  dict set sram_buffers [$inst getName] $buffer
}

# ------------------------------------------------------------------------------
# Late register leaves
# ------------------------------------------------------------------------------

# Port registers later than the flip-flop mean by more than the margin sit on
# leaves whose buffers hang at the end of a long wire. The leaf buffers of each
# such wire get one repeater at their centre, fed from the net up the tree
# that brings their flip-flops nearest the mean. ECO_FEED_LEVELS nets up the
# tree are tried (4 by default). With ECO_REPEATER_SPACING (um) the wire from
# the feeding net's driver to the repeater is cut by further repeaters at
# most that far apart, so that a feed from high up the tree is not one long
# wire (run S6: a repeater at the end of 84 um took 68 ps).
set feed_levels [expr {[info exists ::env(ECO_FEED_LEVELS)] ? $::env(ECO_FEED_LEVELS) : 4}]
set repeater_spacing [expr {[info exists ::env(ECO_REPEATER_SPACING)] ? $::env(ECO_REPEATER_SPACING) : 0}]

# Repeaters between the driver of net and the input pin of repeater, which is
# connected to net. Returns the repeaters added.
proc eco_feed_chain {net repeater spacing} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set driver [eco_driver $net]
  set input [$repeater findITerm A]
  if {$spacing <= 0 || $driver eq "NULL"} {
    return {}
  }
  lassign [$driver getAvgXY] ok dx dy
  lassign [$input getAvgXY] ok rx ry
  set stages [expr {int(ceil([eco_distance $dx $dy $rx $ry] / double($spacing)))}]
  set added {}
  for {set k [expr {$stages - 1}]} {$k >= 1} {incr k -1} {
    set x [expr {($dx + ($rx - $dx) * $k / double($stages)) / $units}]
    set y [expr {($dy + ($ry - $dy) * $k / double($stages)) / $units}]
    set stage [eco_buffer [list $input] eco_clock_repeater $x $y]
    lappend added $stage
    set input [$stage findITerm A]
  }
  return $added
}
set late_groups {}
set mean [eco_flop_mean]
foreach pin $port_clocks {
  if {[eco_arrival $pin] <= $mean + $clock_margin} {
    continue
  }
  set leaf [[sta::sta_to_db_pin $pin] getNet]
  set leaf_buffer [[eco_driver $leaf] getInst]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]]} {
    puts "eco: [get_full_name $pin] is driven by [$leaf_buffer getName], not a leaf buffer"
    continue
  }
  set input [[$leaf_buffer findITerm A] getNet]
  dict set late_groups [$input getName] [$leaf_buffer getName] $leaf
}

dict for {input_name leaves} $late_groups {
  set inputs {}
  set flops {}
  set xs {}
  set ys {}
  dict for {leaf_buffer leaf} $leaves {
    set iterm [[$block findInst $leaf_buffer] findITerm A]
    lappend inputs [eco_sta_pin $iterm]
    lappend flops {*}[eco_flop_clocks $leaf]
    lassign [$iterm getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set before [eco_mean [lmap pin $flops { eco_arrival $pin }]]
  # With ECO_LEAF_METRIC = group only the port registers on these leaves
  # decide; by default all port registers do, which a load high up the tree
  # moves as a whole (the second round's tries read 1,180 to 1,920 ps outside
  # for every feed, where the group itself came within 6 ps of the mean)
  # ECO_LEAF_OFFSET_PS sets their target that far after the mean: the row
  # input registers capture 660 ps of syndrome logic behind their ports and
  # launch into the banks' index registers, and at the mean the first path
  # missed by 24.6 ps (second round, first try), 88 ps after it the second
  # by 21.5 ps (run S6).
  set leaf_target [expr {$mean + ([info exists ::env(ECO_LEAF_OFFSET_PS)] ? $::env(ECO_LEAF_OFFSET_PS) : 0)}]
  if {[info exists ::env(ECO_LEAF_METRIC)] && $::env(ECO_LEAF_METRIC) eq "group"} {
    set group_ports [lmap pin $flops { if {[lsearch -exact $port_clocks $pin] >= 0} {set pin} else continue }]
  } else {
    set group_ports $port_clocks
  }
  set best_spread [eco_spread $group_ports $leaf_target]
  set units [$block getDbUnitsPerMicron]
  if {[info exists ::env(ECO_REPEATER_RESIZER)] && $::env(ECO_REPEATER_RESIZER)} {
    # The first round (run 22) made its repeaters with insert_buffer, which
    # names them from the resizer's count and serves while the extraction
    # has been read only once; a round that must give run 22's layout
    # again makes them so
    set repeater [insert_buffer -load_pins $inputs -buffer_cell $clock_buffer \
      -location [list [expr {[eco_mean $xs] / $units}] [expr {[eco_mean $ys] / $units}]] \
      -buffer_name eco_clock_repeater -net_name eco_clock_repeater]
    set repeater [sta::sta_to_db_inst $repeater]
    [[$repeater getFirstOutput] getNet] setSigType CLOCK
  } else {
    set repeater [eco_buffer [lmap pin $inputs { sta::sta_to_db_pin $pin }] eco_clock_repeater \
      [expr {[eco_mean $xs] / $units}] [expr {[eco_mean $ys] / $units}]]
  }
  set repeater_input [$repeater findITerm A]

  # Wire and three nets above it
  set candidates {}
  set net [$block findNet $input_name]
  while {$net ne "NULL" && [llength $candidates] < $feed_levels} {
    lappend candidates $net
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  # Port registers outside 20 ps of the mean decide. The repeater is taken
  # out again when no candidate improves on the wire as it was.
  set best ""
  foreach candidate $candidates {
    eco_reconnect $repeater_input $candidate
    set chain [eco_feed_chain $candidate $repeater $repeater_spacing]
    set spread [eco_spread $group_ports $leaf_target]
    puts [format "eco: leaves on %s from %s over %d repeaters: flop mean %.1f ps, port registers %.1f ps outside" \
      $input_name [$candidate getName] [expr {[llength $chain] + 1}] [eco_mean [lmap pin $flops { eco_arrival $pin }]] $spread]
    foreach stage $chain {
      eco_bypass $stage
    }
    if {$spread < $best_spread} {
      set best $candidate
      set best_spread $spread
    }
  }
  if {$best eq ""} {
    eco_reconnect $repeater_input [$block findNet $input_name]
    eco_bypass $repeater
    puts "eco: leaves on $input_name left as they were"
    continue
  }
  eco_reconnect $repeater_input $best
  set chain [eco_feed_chain $best $repeater $repeater_spacing]
  puts [format "eco: %d leaves moved from %s to %d repeaters on %s: flop mean %.1f -> %.1f ps, port registers %.1f ps outside %.1f ps" \
    [dict size $leaves] $input_name [expr {[llength $chain] + 1}] [$best getName] $before \
    [eco_mean [lmap pin $flops { eco_arrival $pin }]] $best_spread $mean]
}
eco_restore_parasitics
eco_port_report "after late leaves"

# ------------------------------------------------------------------------------
# SRAM clock arrival
# ------------------------------------------------------------------------------

# Read data (about 240 ps clock to output) and write data both run at the
# SRAM's clock, so its arrival is placed where the two setup slacks are equal.
# The buffer's input goes to the one of the twelve nearest ungated nets that
# gives the arrival nearest that, a wire of 5 um counting as 1 ps.
set tree [eco_ungated_nets [$block findNet $clock_root]]
dict for {sram_name buffer} $sram_buffers {
  set clock [get_pins "$sram_name/clk"]
  set reads [get_pins "$sram_name/rd_out*"]
  set writes [get_pins "$sram_name/wd_in* $sram_name/addr_in* $sram_name/we_in $sram_name/ce_in"]
  set read_slack [tcl::mathfunc::min {*}[lmap pin $reads { get_property $pin slack_max }]]
  set write_slack [tcl::mathfunc::min {*}[lmap pin $writes { get_property $pin slack_max }]]
  set arrival [eco_arrival $clock]
  set target [expr {$arrival + ($read_slack - $write_slack) / 2.0}]
  set captures {}
  foreach pin [get_pins -quiet [get_fanout -from $reads -endpoints_only -flat]] {
    set capture [get_pins -quiet "[get_full_name [get_cells -of $pin]]/CLK"]
    if {$capture ne ""} {
      lappend captures [eco_arrival $capture]
    }
  }

  set buffer_input [$buffer findITerm A]
  lassign [$buffer_input getAvgXY] ok bx by
  set candidates {}
  foreach net $tree {
    set driver [eco_driver $net]
    if {$driver eq "NULL" || [string match eco_sram_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set distance [eco_distance $bx $by $dx $dy]
    if {$distance <= 150 && [eco_arrival [eco_sta_pin $driver]] < $target - 10} {
      lappend candidates [list $net $distance]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 11] {
    lassign $candidate net distance
    eco_reconnect $buffer_input $net
    set cost [expr {abs([eco_arrival $clock] - $target) + $distance / 5.0}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  eco_reconnect $buffer_input $best

  # A target later than every leaf takes further buffers ahead of the first
  set delays 0
  while {$target - [eco_arrival $clock] > 12 && $delays < 4} {
    set before [eco_arrival $clock]
    set delay [insert_buffer -load_pins [eco_sta_pin $buffer_input] -buffer_cell $clock_buffer \
      -location [list [expr {$bx / double($units)}] [expr {$by / double($units)}]] \
      -buffer_name eco_sram_delay -net_name eco_sram_delay]
    set delay [sta::sta_to_db_inst $delay]
    puts [format "eco: %s delay buffer %d: %.1f -> %.1f ps" $sram_name [expr {$delays + 1}] $before [eco_arrival $clock]]
    if {abs([eco_arrival $clock] - $target) >= abs($before - $target)} {
      eco_remove_buffer $delay
      break
    }
    [[$delay getFirstOutput] getNet] setSigType CLOCK
    set buffer_input [$delay findITerm A]
    incr delays
  }
  puts [format "eco: %s clock %.1f -> %.1f ps on %s and %d delay buffers, target %.1f ps (read slack %.1f, write slack %.1f), read capture mean %.1f ps" \
    $sram_name [dict get $sram_arrivals_before $sram_name] [eco_arrival $clock] [$best getName] $delays $target \
    $read_slack $write_slack [eco_mean $captures]]
}
eco_restore_parasitics
eco_port_report "after"
eco_timing "clock"

# A clock buffer whose leaves all moved away drives nothing, and the router
# stops on its output pin, which no guide visits (DRT-0222, fifth round:
# clkbuf_2_1_0_clk_regs). It is bypassed and deleted after repair.
foreach net [eco_changed_nets] {
  set driver [eco_driver $net]
  if {$driver eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $eco_dangling $inst] >= 0 || ![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} {set iterm} else continue }]
  if {[llength $loads] == 0} {
    eco_bypass $inst
    puts "eco: [$inst getName] drives nothing after the clock steps, taken out"
    set ::eco_idle_taken 1
  }
}
# The edit leaves the estimator's list of nets to update, on which repair
# stops (EST-0104), so the parasitics are read again as after each step
if {[info exists ::eco_idle_taken]} {
  eco_restore_parasitics
}

# ------------------------------------------------------------------------------
# Net splits
# ------------------------------------------------------------------------------

# A driver named in ECO_SPLIT_DRIVERS keeps its loads within ECO_SPLIT_UM
# (Manhattan, from the driver) and hands the others to a new buffer of its
# own cell at their centroid, so that the far loads get a sharp edge and the
# near ones a lighter net. repair_design, which buffers every net near the
# slew limit with its own choice of cells and places, is then left out
# (ECO_SKIP_REPAIR_DESIGN = 1).
set split_drivers [expr {[info exists ::env(ECO_SPLIT_DRIVERS)] ? $::env(ECO_SPLIT_DRIVERS) : {}}]
set split_reach [expr {[info exists ::env(ECO_SPLIT_UM)] ? $::env(ECO_SPLIT_UM) : 30.0}]
# A named driver that a rebuilt layout lacks, or whose loads all lie within
# reach there, is reported and left as it is, so that a chain built again
# from a clean checkout goes on to sign-off, which judges the result.
set split_done 0
foreach name $split_drivers {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    puts "eco: WARNING split driver $name not found, no split made"
    continue
  }
  set output [$driver getFirstOutput]
  set net [$output getNet]
  set master [$driver getMaster]
  lassign [$driver getLocation] dx dy
  set far {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] lx ly
    if {[eco_distance $dx $dy $lx $ly] > $split_reach} {
      lappend far $iterm
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
  }
  if {[llength $far] == 0} {
    puts "eco: WARNING split driver $name has no load beyond $split_reach um, no split made"
    continue
  }
  incr split_done
  set units [$block getDbUnitsPerMicron]
  set index 1
  while {[$block findInst eco_split_$index] ne "NULL" || [$block findNet eco_split_${index}_net] ne "NULL"} {
    incr index
  }
  set inst [odb::dbInst_create $block $master eco_split_$index]
  $inst setLocation [expr {round($sx / [llength $far])}] [expr {round($sy / [llength $far])}]
  $inst setPlacementStatus PLACED
  set split_net [odb::dbNet_create $block eco_split_${index}_net]
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $split_net
  }
  [$inst findITerm A] connect $net
  [$inst getFirstOutput] connect $split_net
  lassign [$inst getLocation] bx by
  puts [format "eco: %s (%s, %d loads): %d loads beyond %.0f um to eco_split_%d at %.1f %.1f um" \
    $name [$master getName] [expr {[llength [$net getITerms]] - 2 + [llength $far]}] [llength $far] $split_reach \
    $index [expr {$bx / double($units)}] [expr {$by / double($units)}]]
}
if {$split_done > 0} {
  eco_restore_parasitics
  eco_timing "net splits"
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {[info exists ::env(ECO_SKIP_REPAIR_DESIGN)] && $::env(ECO_SKIP_REPAIR_DESIGN)} {
  puts "eco: repair_design left out"
} else {
  repair_design_helper
  eco_timing "repair_design"
}

repair_timing_helper -setup
eco_timing "setup repair"

repair_timing_helper -hold
eco_timing "hold repair"

# Buffers bypassed above
foreach inst $eco_dangling {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
sta::delays_invalid
puts "eco: [llength $eco_dangling] bypassed buffers deleted"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only new and resized cells move. With ECO_CELL_PAD, new cells keep that
# many sites clear on each side, so that they leave the pins of untouched
# neighbours their access points when only changed nets are routed again.
set cell_pad [expr {[info exists ::env(ECO_CELL_PAD)] ? $::env(ECO_CELL_PAD) : 0}]
set locked {}
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [lindex [dict get $placed_before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } elseif {![dict exists $placed_before $name]} {
    lappend new_cells [get_cells [$inst getName]]
  }
}
if {$cell_pad > 0 && [llength $new_cells] > 0} {
  set_placement_padding -instances $new_cells -left $cell_pad -right $cell_pad
}
detailed_placement
if {$cell_pad > 0 && [llength $new_cells] > 0} {
  set_placement_padding -instances $new_cells -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_timing "placement"

set added 0
set changed 0
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name]} {
    incr added
  } elseif {[dict get $placed_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  } else {
    incr changed
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
foreach net [eco_changed_nets] {
  dict set touched [$net getName] 1
}
set moved_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend moved_insts $name
  }
}
set removed [expr {[dict size $placed_before] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $changed resized or moved, $removed removed, [dict size $touched] nets to route again"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every changed net loses its wires. The router keeps the wires of the rest
# and routes only nets without them, but it needs fresh guides for all.
source $::env(PRE_GLOBAL_ROUTE_TCL)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set unguided 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getGuides]] == 0} {
    incr unguided
  }
}
puts "eco: $unguided of [dict size $touched] changed nets without route guides"
if {$unguided > 0} {
  error "eco: changed nets without route guides"
}
write_db $::env(RESULTS_DIR)/5_eco_placed.odb
if {[info exists ::env(ECO_STOP_BEFORE_ROUTE)] && $::env(ECO_STOP_BEFORE_ROUTE)} {
  exit
}
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set ::eco_placed 1
  source $::env(FECD_SCRIPTS)/eco_route.tcl
  exit
}

source $::env(FECD_SCRIPTS)/eco_incremental.tcl

# ------------------------------------------------------------------------------
# Fill and write
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
