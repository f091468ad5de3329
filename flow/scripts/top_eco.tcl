# ==============================================================================
# top_eco.tcl: clock and timing ECO on a routed top
# ==============================================================================
#
# Reads the routed database with the extracted parasitics, balances the port
# registers' clock branches, splits clock leaves whose edge is too slow,
# repairs slew, setup and hold, and routes only the changed nets. The global
# router is not started before the edits: the setup repair then reads its
# routes and stops where a detailed pin lies off them (GRT-0703).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ------------------------------------------------------------------------------
# Routed database, constraints and parasitics
# ------------------------------------------------------------------------------

set source $::env(ECO_SOURCE)
read_db $source.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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

source $::env(FECD_SCRIPTS)/top_arrivals.tcl

proc eco_timing {step} {
  puts "eco: timing after $step"
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    puts [format "eco: %-5s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f ps" $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
  }
  puts "eco: [sta::max_slew_violation_count] slew violations"
}
eco_timing "loading"
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

# ------------------------------------------------------------------------------
# Netlist bookkeeping
# ------------------------------------------------------------------------------

proc eco_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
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

# Changed nets lose their extracted parasitics and are estimated
proc eco_estimate_changed {} {
  set changed [eco_changed_nets]
  foreach net $changed {
    if {![$net isSpecial]} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
  sta::delays_invalid
  return [llength $changed]
}

# ------------------------------------------------------------------------------
# Port register branches
# ------------------------------------------------------------------------------

# Port registers of clk: the first register behind each data input and the
# last register ahead of each output
set port_inputs [get_ports -filter "direction == input" {in_*}]
set port_outputs [get_ports {out_* st_*}]
set port_registers {}
foreach pin [get_pins -quiet [get_fanout -from $port_inputs -endpoints_only -flat]] {
  dict set port_registers [sta::sta_to_db_inst [get_cells -of $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -to $port_outputs -startpoints_only -flat]] {
  if {[get_property $pin direction] eq "input"} {
    dict set port_registers [sta::sta_to_db_inst [get_cells -of $pin]] 1
  }
}
set balance_corner [lindex $::env(CORNERS) 0]

# The ends of the top's own scan chains are port registers to sign-off too,
# which reads scan_in and scan_out as data ports in mode func (run T11: a
# chain head 64.6 ps early of the mean). They are left out of the branch
# balance, where one head would move its whole branch, and taken by the
# outlier step below.
set scan_heads {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports -quiet scan_in*] -endpoints_only -flat]] {
  set inst [sta::sta_to_db_inst [get_cells -of $pin]]
  if {![dict exists $port_registers $inst]} {
    dict set scan_heads $inst 1
  }
}
# and the last register of each chain, ahead of scan_out
foreach pin [get_pins -quiet [get_fanin -to [get_ports -quiet scan_out*] -startpoints_only -flat]] {
  if {[get_property $pin direction] eq "input"} {
    set inst [sta::sta_to_db_inst [get_cells -of $pin]]
    if {![dict exists $port_registers $inst]} {
      dict set scan_heads $inst 1
    }
  }
}
puts "eco: [dict size $port_registers] data port registers, [dict size $scan_heads] further scan chain ends"

# Arrival of each branch's port registers at the first corner
proc eco_branch_ports {} {
  # Arrivals are read from the search, which a slack query brings up to date
  sta::worst_slack_cmd max
  set found {}
  dict for {region heads} $::top_branches {
    foreach inst [branch_registers $heads] {
      if {[dict exists $::port_registers $inst]} {
        set arrival [clock_arrival [dict get $::top_register_pins $inst]]
        if {[dict exists $arrival $::balance_corner]} {
          dict lappend found $region [dict get $arrival $::balance_corner]
        }
      }
    }
  }
  return $found
}

proc eco_port_report {label} {
  set all {}
  dict for {region times} [eco_branch_ports] {
    lappend all {*}$times
    puts [format "eco: %s: branch %-10s %4d port registers, mean %6.1f ps (%6.1f to %6.1f)" $label $region \
      [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set centre [mean $all]
  set over [llength [lmap time $all { if {abs($time - $centre) > $::env(ECO_PORT_SKEW_PS)} {set time} else continue }]]
  puts [format "eco: %s: %d port registers, mean %.1f ps, %.1f to %.1f, %d beyond %s ps of the mean" $label \
    [llength $all] $centre [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $over $::env(ECO_PORT_SKEW_PS)]
  return $centre
}

# ------------------------------------------------------------------------------
# Branch delay stages of an earlier round taken out
# ------------------------------------------------------------------------------

# ECO_BRANCH_UNDO lists branches and a number of the first round's delay
# stages to take out of each, nearest the branch heads first. The first round
# delayed every branch to the latest branch's port registers, which stood
# about 30 ps after the mean of all registers that sign-off's port skew counts
# from; the north band's status registers and lane 1's word registers then
# came 48 to 61 ps after that mean (run T13). A stage taken out is bypassed
# here and deleted after repair, as in the slice's ECO (EST-0104).
set eco_dangling {}
proc eco_bypass {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  lappend ::eco_dangling $inst
}
if {[info exists ::env(ECO_BRANCH_UNDO)]} {
  foreach {region stages} $::env(ECO_BRANCH_UNDO) {
    if {![dict exists $::top_branches $region]} {
      error "eco: no branch $region to take delay stages from"
    }
    set before [eco_branch_ports]
    set taken 0
    foreach head [dict get $::top_branches $region] {
      for {set stage 0} {$stage < $stages} {incr stage} {
        set driver [eco_driver [[$head findITerm A] getNet]]
        if {$driver eq "NULL" || ![string match clkdelay_eco_$region* [[$driver getInst] getName]]} {
          break
        }
        eco_bypass [$driver getInst]
        incr taken
      }
    }
    # The edit leaves the estimator's list of nets to update, on which the
    # next buffer insertion or repair stops (EST-0104): a full estimate
    # empties it, and the extraction is read again
    estimate_parasitics -placement
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $source.spef
    }
    puts "eco: branch $region: $taken delay stages taken out, [eco_estimate_changed] changed nets estimated"
    if {[dict exists $before $region]} {
      set after [eco_branch_ports]
      puts [format "eco: branch %s port registers from a mean of %.1f ps to %.1f ps" $region \
        [mean [dict get $before $region]] [mean [dict get $after $region]]]
    }
  }
}

# Every branch whose port registers stand early of the latest branch by more
# than the margin gets delay stages in front of its heads, as the tree step
# delays every branch to the latest, until it lies within the margin. The
# margin is kept short of the port skew limit, and every stage delays the
# hold of the paths into the branch. The target is the latest branch as
# routed. A target taken afresh in each round climbs with any branch that
# overshoots, and then delays the lane registers that feed the slices.
# Only a branch with at least ECO_BRANCH_MIN_PORTS port registers sets the
# target (default 1, every branch): on the first layout of c6797ad's RTL,
# Rev B's lane 1 held a single port register 34 ps after lane 0's 1,024,
# and the target it set delayed lane 0's row registers into slice 0 by two
# stages, which left that path at -48 ps. A smaller branch is still delayed
# when it stands early, and the port skew report below counts it.
set delay_cell [lindex [get_lib_cells */$::env(TOP_CLOCK_DELAY_CELL)] 0]
set stage_delay $::env(TOP_CLOCK_STAGE_PS)
set gains {}
eco_port_report "before"
set min_ports [expr {[info exists ::env(ECO_BRANCH_MIN_PORTS)] ? $::env(ECO_BRANCH_MIN_PORTS) : 1}]
set setters [lmap {region times} [eco_branch_ports] {
  if {[llength $times] >= $min_ports} {mean $times} else continue
}]
if {[llength $setters] == 0} {
  error "eco: no branch holds $min_ports port registers to set the target"
}
set target [tcl::mathfunc::max {*}$setters]
puts [format "eco: branch target %.1f ps, from branches of %d port registers or more" $target $min_ports]
for {set round 1} {$round <= 4} {incr round} {
  set branches [eco_branch_ports]
  set inserted {}
  dict for {region times} $branches {
    set step [expr {[dict exists $gains $region] ? [dict get $gains $region] : $stage_delay}]
    set deficit [expr {$target - [mean $times]}]
    if {$deficit <= $::env(ECO_BRANCH_MARGIN_PS)} {
      continue
    }
    set stages [expr {int(ceil(($deficit - $::env(ECO_BRANCH_MARGIN_PS)) / $step))}]
    foreach head [dict get $::top_branches $region] {
      lassign [$head getLocation] x y
      for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins [sta_pin $head A] -buffer_name clkdelay_eco_$region \
          -net_name clkdelay_eco_${region}_net -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
      }
    }
    dict set inserted $region [list $stages [mean $times]]
    puts [format "eco: round %d: branch %s %.1f ps early of %.1f ps, %d stages added" $round $region $deficit \
      $target $stages]
  }
  if {[dict size $inserted] == 0} {
    break
  }
  puts "eco: [eco_estimate_changed] changed nets estimated"
  set branches [eco_branch_ports]
  dict for {region entry} $inserted {
    lassign $entry stages before
    set gain [expr {([mean [dict get $branches $region]] - $before) / $stages}]
    if {$gain > 1.0} {
      dict set gains $region $gain
    }
  }
}
eco_port_report "after"

# ------------------------------------------------------------------------------
# Slow clock leaves
# ------------------------------------------------------------------------------

# A clock net whose sinks see an edge slower than the bound at the first
# corner is split: its sinks are halved along the longer side of their box
# until each group spans at most the given length, and each group gets a
# clock buffer at its centre. Where the net's driver is a buffer, the group
# nearest it stays on it and the new buffers hang beside it on its input net,
# so that no sink gains a stage. An extra stage made the input register's
# late end 60 ps from the mean (run T6).
set clock_cell [lindex $::env(CTS_BUF_LIST) 0]
set slew_bound [expr {$::env(ECO_CLOCK_SLEW_PS) * 1e-12}]
set span_bound [expr {$::env(ECO_CLOCK_SPAN_UM) * $units}]

proc eco_groups {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $dx + $dy <= $::span_bound} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]]] [eco_groups [lrange $sorted $half end]]]
}

set slow_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[get_property $pin slew_max] * 1e-12 > $slew_bound} {
    dict set slow_nets [[sta::sta_to_db_pin $pin] getNet] 1
  }
}
set split 0
foreach net [dict keys $slow_nets] {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set groups [eco_groups $sinks]
  if {[llength $groups] < 2} {
    # One group far from its driver gets one buffer at its centre
    lassign [[eco_driver $net] getAvgXY] ok dx dy
    set x [mean [lmap sink $sinks {lindex $sink 0}]]
    set y [mean [lmap sink $sinks {lindex $sink 1}]]
    if {abs($x - $dx) + abs($y - $dy) <= $span_bound} {
      puts "eco: clock net [$net getName] with [llength $sinks] sinks lies near its driver, left as it is"
      continue
    }
  }
  # Parent net of a leaf buffer, for sibling leaves
  set driver [eco_driver $net]
  set parent "NULL"
  if {[llength $groups] > 1 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set parent [[[$driver getInst] findITerm A] getNet]
  }
  if {$parent ne "NULL"} {
    lassign [$driver getAvgXY] ok dx dy
    set nearest [lindex [lsort -real -index 1 [lmap group $groups {
      list $group [expr {abs([mean [lmap sink $group {lindex $sink 0}]] - $dx) + abs([mean [lmap sink $group {lindex $sink 1}]] - $dy)}]
    }]] 0 0]
    set groups [lsearch -all -inline -exact -not $groups $nearest]
  }
  foreach group $groups {
    set x [mean [lmap sink $group {lindex $sink 0}]]
    set y [mean [lmap sink $group {lindex $sink 1}]]
    set pins [lmap sink $group {eco_sta_pin [lindex $sink 2]}]
    set buffer [insert_buffer -buffer_cell $clock_cell -load_pins $pins -buffer_name clkleaf_eco \
      -net_name clkleaf_eco_net -location [list [expr {$x / $units}] [expr {$y / $units}]]]
    set buffer [sta::sta_to_db_inst $buffer]
    [[$buffer getFirstOutput] getNet] setSigType CLOCK
    if {$parent ne "NULL"} {
      set input [$buffer findITerm A]
      $input disconnect
      $input connect $parent
    }
  }
  puts "eco: clock net [$net getName]: [llength $sinks] sinks in [expr {[llength $groups] + ($parent ne "NULL")}] groups[expr {$parent ne "NULL" ? ", new leaves on [$parent getName]" : ""}]"
  incr split
}
puts "eco: $split slow clock nets split, [eco_estimate_changed] changed nets estimated"
report_branches ""
eco_timing "clock"
report_checks -path_delay min -fields {slew cap} -digits 1 -group_path_count 3

# ------------------------------------------------------------------------------
# Port registers apart from the mean
# ------------------------------------------------------------------------------

# With ECO_OUTLIER_PS, a port register clocked earlier than that before the
# mean of all the top's registers (the mean that sign-off's port skew counts
# from), or later than ECO_OUTLIER_LATE_PS after it, moves its clock pin to
# the clock net nearby (driver within ECO_OUTLIER_REACH_UM, twice that for a
# late one) whose registers lie nearest the mean. An early one with no such
# net nearer takes delay stages of its own in front of its clock pin. Branch
# delays move whole branches; this moves single registers, such as a scan
# chain head on an early lane branch (run T11: nine port registers over the
# limit, two chain heads up to 64.6 ps early of the mean of 611.3 ps and
# seven late registers of the north band and lane 1).
if {[info exists ::env(ECO_OUTLIER_PS)]} {
  sta::worst_slack_cmd max
  # Clock nets driven by a buffer, with the arrivals of their registers. A
  # register that joins a net takes about their mean, so the choice needs no
  # trial timing of the top.
  set leaf_nets {}
  set all_arrivals {}
  dict for {inst pin} $::top_register_pins {
    set arrival [clock_arrival $pin]
    if {![dict exists $arrival $::balance_corner]} {
      continue
    }
    lappend all_arrivals [dict get $arrival $::balance_corner]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [eco_driver $net]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict lappend leaf_nets $net [dict get $arrival $::balance_corner]
    }
  }
  set centre [mean $all_arrivals]
  set reach [expr {$::env(ECO_OUTLIER_REACH_UM) * $units}]
  puts [format "eco: outliers: mean of %d registers %.1f ps" [llength $all_arrivals] $centre]
  set moved 0
  set delayed 0
  dict for {inst one} [dict merge $::port_registers $::scan_heads] {
    if {![dict exists $::top_register_pins $inst]} {
      continue
    }
    set pin [dict get $::top_register_pins $inst]
    set arrival [clock_arrival $pin]
    if {![dict exists $arrival $::balance_corner]} {
      continue
    }
    set arrival [dict get $arrival $::balance_corner]
    if {$centre - $arrival <= $::env(ECO_OUTLIER_PS) && $arrival - $centre <= $::env(ECO_OUTLIER_LATE_PS)} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set home [$iterm getNet]
    lassign [$iterm getAvgXY] ok px py
    set best $home
    set best_error [expr {abs($arrival - $centre)}]
    # A late register has no stage to lose, so it looks twice as far
    set distance [expr {$arrival > $centre ? 2 * $reach : $reach}]
    dict for {net arrivals} $leaf_nets {
      lassign [[eco_driver $net] getAvgXY] ok x y
      if {$net eq $home || abs($x - $px) + abs($y - $py) > $distance} {
        continue
      }
      set error [expr {abs([mean $arrivals] - $centre)}]
      if {$error < $best_error} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne $home && $best_error <= $::env(ECO_OUTLIER_PS)} {
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "eco: port register %s at %.1f ps: clock from %s, whose registers lie %.1f ps from the mean" \
        [$inst getName] $arrival [$best getName] $best_error]
      continue
    }
    # A late register with no earlier net in reach stays. Clock buffers of
    # their own fed from further up the tree (and, on a first try, whole
    # leaves moved up) overshot by up to 95 ps and made hold misses of 80 to
    # 131 ps on the base top (second round, tries before run 26).
    if {$arrival > $centre} {
      puts [format "eco: port register %s at %.1f ps: no earlier clock net within reach" [$inst getName] $arrival]
      continue
    }
    # Delay stages of its own, to about 10 ps short of the mean
    set stages [expr {max(1, int(round(($centre - 10.0 - $arrival) / $stage_delay)))}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [eco_sta_pin $iterm] -buffer_name clkdelay_eco_port \
        -net_name clkdelay_eco_port_net -location [list [expr {$px / double($units)}] [expr {$py / double($units)}]]]
      [[[sta::sta_to_db_inst $buffer] getFirstOutput] getNet] setSigType CLOCK
    }
    incr delayed
    puts [format "eco: port register %s at %.1f ps: %d delay stages of its own" [$inst getName] $arrival $stages]
  }
  puts "eco: $moved port registers moved to another clock net, $delayed delayed, [eco_estimate_changed] changed nets estimated"
  sta::worst_slack_cmd max
  dict for {inst one} [dict merge $::port_registers $::scan_heads] {
    if {[dict exists $::top_register_pins $inst]} {
      set arrival [clock_arrival [dict get $::top_register_pins $inst]]
      if {[dict exists $arrival $::balance_corner] && ($centre - [dict get $arrival $::balance_corner] > $::env(ECO_OUTLIER_PS)
          || [dict get $arrival $::balance_corner] - $centre > $::env(ECO_OUTLIER_LATE_PS))} {
        puts [format "eco: port register %s still at %.1f ps" [$inst getName] [dict get $arrival $::balance_corner]]
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Clock edits made in the database (a port register moved to another clock
# net, a delay stage bypassed) leave the estimator's list of nets to update,
# on which repair stops (EST-0104): a full estimate empties it, the
# extraction is read again, and the changed nets are estimated again
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source.spef
}
puts "eco: extracted parasitics read again, [eco_estimate_changed] changed nets estimated"

repair_design_helper
eco_timing "repair_design"

# ------------------------------------------------------------------------------
# Remaining slew misses
# ------------------------------------------------------------------------------

# repair_design leaves misses on nets that the extracted wires make slower
# than its estimate, and on nets held constant in mode func (scan enable).
# An overloaded driver gets a buffer beside it for all its loads; a net with
# many loads is split into groups with a buffer at each centre; a late load
# on a long wire gets a repeater halfway along.
set repeater_cell $::env(ECO_REPEATER_CELL)
proc eco_slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      dict set pins $name 1
    }
  }
  return [dict keys $pins]
}

set slow_nets {}
foreach name [eco_slew_violators] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [eco_driver $net] eq "NULL"} {
    continue
  }
  dict lappend slow_nets $net $iterm
}
set repeaters 0
dict for {net iterms} $slow_nets {
  set driver [eco_driver $net]
  lassign [$driver getAvgXY] ok dx dy
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if {[lsearch -exact $iterms $driver] >= 0} {
    set groups [list $sinks]
    set places [list [list $dx $dy]]
  } elseif {[llength $sinks] > 4} {
    set groups [eco_groups $sinks]
    set places [lmap group $groups {list [mean [lmap sink $group {lindex $sink 0}]] [mean [lmap sink $group {lindex $sink 1}]]}]
  } else {
    set groups {}
    set places {}
    foreach sink $sinks {
      if {[lsearch -exact $iterms [lindex $sink 2]] >= 0} {
        lappend groups [list $sink]
        lappend places [list [expr {($dx + [lindex $sink 0]) / 2.0}] [expr {($dy + [lindex $sink 1]) / 2.0}]]
      }
    }
  }
  foreach group $groups place $places {
    lassign $place x y
    insert_buffer -buffer_cell $repeater_cell -load_pins [lmap sink $group {eco_sta_pin [lindex $sink 2]}] \
      -buffer_name slew_eco -net_name slew_eco_net -location [list [expr {$x / $units}] [expr {$y / $units}]]
    incr repeaters
  }
}
puts "eco: [dict size $slow_nets] nets with slew misses, $repeaters buffers, [eco_estimate_changed] changed nets estimated"
repair_design_helper
eco_timing "slew buffers"

repair_timing_helper -setup
eco_timing "setup repair"
report_checks -path_delay max -fields {slew cap} -digits 1

repair_timing_helper -hold
eco_timing "hold repair"

# Delay stages bypassed above
foreach inst $eco_dangling {
  set output [[$inst getFirstOutput] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
sta::delays_invalid
puts "eco: [llength $eco_dangling] bypassed delay stages deleted"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Only new and resized cells move. New cells keep a site clear on each side,
# because a new cell abutting an untouched flip-flop left its D pin without
# an access point, and Rev B's detailed routing stopped on it (DRT-1231).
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
set_placement_padding -instances $new_cells -left $::env(ECO_CELL_PAD) -right $::env(ECO_CELL_PAD)
detailed_placement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_estimate_changed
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

# Every changed net loses its wires. A global route of the whole block gives
# every net fresh guides; the detailed router keeps the wires of the rest and
# routes only the nets without them.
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
