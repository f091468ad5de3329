# ==============================================================================
# sram_clock.tcl: SRAM clock branches placed at their setup balance
# ==============================================================================

# ------------------------------------------------------------------------------
# Timing after the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
estimate_parasitics -placement

# Late rise arrivals, which with both corners loaded are the slow corner's
proc sram_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc sram_mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

proc sram_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc sram_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# A connection made in the database leaves both nets without parasitics
proc sram_reconnect {iterm net} {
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

# A buffer moved in the database leaves its nets without parasitics
proc sram_move {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      est::estimate_parasitic_net [get_nets [[$iterm getNet] getName]]
    }
  }
  sta::delays_invalid
}

proc sram_remove_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      sram_reconnect $iterm $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  est::estimate_parasitic_net [get_nets [$input getName]]
  sta::delays_invalid
}

# Ungated tree, through buffers only
proc sram_ungated_nets {root} {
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

set flop_clocks {}
foreach pin [get_pins -of [all_registers -edge_triggered] -filter "is_clock == 1"] {
  set master [[sta::sta_to_db_inst [get_cells -of $pin]] getMaster]
  if {![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend flop_clocks $pin
  }
}
set flop_mean [sram_mean [lmap pin $flop_clocks { sram_arrival $pin }]]
puts [format "sram_clock: flip-flop mean arrival %.1f ps over %d registers" $flop_mean [llength $flop_clocks]]

# ------------------------------------------------------------------------------
# Own buffer for each SRAM
# ------------------------------------------------------------------------------

# The buffer stands beside the clock pin, off the macro's edge, so that the
# leaf the SRAM hung on loses its load (25 fF) and the long wire
set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set iterm [$inst findITerm clk]
  set pin [sram_sta_pin $iterm]
  lassign [$iterm getAvgXY] ok x y
  set box [$inst getBBox]
  set side [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -1.5 : 1.5}]
  set arrival [sram_arrival $pin]
  set buffer [insert_buffer -load_pins $pin -buffer_cell $clock_buffer \
    -location [list [expr {$x / double($units) + $side}] [expr {$y / double($units)}]] \
    -buffer_name sram_clock -net_name sram_clock]
  set buffer [sta::sta_to_db_inst $buffer]
  [[$buffer getFirstOutput] getNet] setSigType CLOCK
  est::estimate_parasitic_net [get_nets [[[$buffer findITerm A] getNet] getName]]
  est::estimate_parasitic_net [get_nets [[[$buffer getFirstOutput] getNet] getName]]
  sta::delays_invalid
  dict set sram_buffers [$inst getName] [list $buffer $arrival]
}

# ------------------------------------------------------------------------------
# Arrival at the setup balance
# ------------------------------------------------------------------------------

# Read data (about 240 ps clock to output) and write data both run at the
# SRAM's clock, so its arrival is placed where the two setup slacks are equal.
# The branch starts with a tap buffer beside the driver of an ungated net, so
# that the tree sees one input pin and not the wire to the SRAM, which shifted
# whole subtrees by up to 25 ps when the wire hung on the tree itself. The net
# within 150 um that gives the arrival nearest the target is kept, a wire of
# 5 um counting as 1 ps.
set clock_root [[$block findBTerm clk] getNet]
set tree [sram_ungated_nets $clock_root]
dict for {sram_name entry} $sram_buffers {
  lassign $entry buffer arrival_before
  set clock [get_pins "$sram_name/clk"]
  set reads [get_pins "$sram_name/rd_out*"]
  set writes [get_pins "$sram_name/wd_in* $sram_name/addr_in* $sram_name/we_in $sram_name/ce_in"]
  set read_slack [tcl::mathfunc::min {*}[lmap pin $reads { get_property $pin slack_max }]]
  set write_slack [tcl::mathfunc::min {*}[lmap pin $writes { get_property $pin slack_max }]]
  set arrival [sram_arrival $clock]
  set target [expr {$arrival + ($read_slack - $write_slack) / 2.0}]

  # Tap buffer
  set start_net [[$buffer findITerm A] getNet]
  lassign [[sram_driver $start_net] getAvgXY] ok sx sy
  set tap [insert_buffer -load_pins [sram_sta_pin [$buffer findITerm A]] -buffer_cell $clock_buffer \
    -location [list [expr {$sx / double($units)}] [expr {$sy / double($units)}]] \
    -buffer_name sram_tap -net_name sram_tap]
  set tap [sta::sta_to_db_inst $tap]
  [[$tap getFirstOutput] getNet] setSigType CLOCK
  set tap_input [$tap findITerm A]
  sram_reconnect $tap_input $start_net
  set offset [expr {[sram_arrival $clock] - [sram_arrival [sram_sta_pin $tap_input]]}]
  lassign [[$buffer findITerm A] getAvgXY] ok bx by

  set candidates {}
  foreach net $tree {
    set driver [sram_driver $net]
    if {$driver eq "NULL" || [string match sram_* [[$driver getInst] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {(abs($bx - $dx) + abs($by - $dy)) / double($units)}]
    set driver_arrival [sram_arrival [sram_sta_pin $driver]]
    if {$distance <= 150 && $driver_arrival < $target - 10} {
      set estimate [expr {abs($driver_arrival + $offset - $target) + $distance / 5.0}]
      lappend candidates [list $net $distance $estimate $dx $dy]
    }
  }

  # The twelve best by that estimate are tried
  set best [list $start_net $sx $sy]
  set best_cost [expr {abs([sram_arrival $clock] - $target)}]
  foreach candidate [lrange [lsort -real -index 2 $candidates] 0 11] {
    lassign $candidate net distance estimate dx dy
    sram_move $tap $dx $dy
    sram_reconnect $tap_input $net
    set cost [expr {abs([sram_arrival $clock] - $target) + $distance / 5.0}]
    if {$cost < $best_cost} {
      set best [list $net $dx $dy]
      set best_cost $cost
    }
  }
  lassign $best net dx dy
  sram_move $tap $dx $dy
  sram_reconnect $tap_input $net

  # A target later than every candidate takes further buffers ahead of the tap
  set delays 0
  set delay_input $tap_input
  while {$target - [sram_arrival $clock] > 12 && $delays < 4} {
    set before [sram_arrival $clock]
    set delay [insert_buffer -load_pins [sram_sta_pin $delay_input] -buffer_cell $clock_buffer \
      -location [list [expr {$dx / double($units)}] [expr {$dy / double($units)}]] \
      -buffer_name sram_delay -net_name sram_delay]
    set delay [sta::sta_to_db_inst $delay]
    est::estimate_parasitic_net [get_nets [[[$delay findITerm A] getNet] getName]]
    est::estimate_parasitic_net [get_nets [[[$delay getFirstOutput] getNet] getName]]
    sta::delays_invalid
    if {abs([sram_arrival $clock] - $target) >= abs($before - $target)} {
      sram_remove_buffer $delay
      break
    }
    [[$delay getFirstOutput] getNet] setSigType CLOCK
    set delay_input [$delay findITerm A]
    incr delays
  }

  set captures {}
  foreach pin [get_pins -quiet [get_fanout -from $reads -endpoints_only -flat]] {
    set capture [get_pins -quiet "[get_full_name [get_cells -of $pin]]/CLK"]
    if {$capture ne ""} {
      lappend captures [sram_arrival $capture]
    }
  }
  puts [format "sram_clock: %s clock %.1f -> %.1f ps from %s and %d delay buffers, target %.1f ps (read slack %.1f, write slack %.1f), read capture mean %.1f ps" \
    $sram_name $arrival_before [sram_arrival $clock] [$net getName] $delays $target \
    $read_slack $write_slack [sram_mean $captures]]
}
estimate_parasitics -placement
