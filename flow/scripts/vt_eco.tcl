# ==============================================================================
# vt_eco.tcl: threshold-voltage swaps on a routed layout, no new routing
# ==============================================================================
#
# The last setup misses of a routed level are mended by swapping cells on
# their paths to the SLVT flavour of the same cell. In ASAP7 the flavours of
# a cell differ only in their threshold implant layers (the pins and
# obstructions are equal in the LEFs), so the wires stay as they are and
# only a new GDS is needed. Registers, clock cells and the cells in the
# cones of the ports are left alone, so that the level's timing views stay
# as they were. A swap that would take hold at the fast corner under
# HOLD_SLACK_MARGIN is undone.
#
# ECO_SOURCE     routed database (without .odb), read with its extraction
# VT_TARGET_PS   setup slack to reach at the slow corner (ps)
# VT_PATHS       worst paths looked at in each pass

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(ECO_SOURCE)
read_db $source.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
source $::env(LAYER_PARASITICS_FILE)
proc vt_read_parasitics {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::source.spef
  }
}
vt_read_parasitics
set slow [sta::find_scene [lindex $::env(CORNERS) 0]]
set fast [sta::find_scene [lindex $::env(CORNERS) end]]
set target [expr {$::env(VT_TARGET_PS) * 1e-12}]
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set path_count [expr {[info exists ::env(VT_PATHS)] ? $::env(VT_PATHS) : 50}]

proc vt_report {label} {
  puts [format "vt: %s: setup WNS %.1f ps TNS %.1f ps at %s, hold WNS %.1f ps at %s" $label \
    [expr {[sta::worst_slack_scene $::slow max] * 1e12}] \
    [expr {[sta::total_negative_slack_scene_cmd $::slow max] * 1e12}] [lindex $::env(CORNERS) 0] \
    [expr {[sta::worst_slack_scene $::fast min] * 1e12}] [lindex $::env(CORNERS) end]]
}
vt_report "before"

# Cells in the cones of the ports: the first registers' fan-in from the
# inputs and the last registers' fan-out to the outputs
set port_cells {}
foreach pin [get_pins -quiet [get_fanout -from [all_inputs -no_clocks] -flat -pin_levels 1000]] {
  dict set port_cells [get_full_name [get_cells -of $pin]] 1
}
foreach pin [get_pins -quiet [get_fanin -to [all_outputs] -flat -pin_levels 1000]] {
  dict set port_cells [get_full_name [get_cells -of $pin]] 1
}
puts "vt: [dict size $port_cells] cells in the port cones left alone"

# SLVT twin of a cell's master, or NULL
proc vt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    return "NULL"
  }
  return [[ord::get_db] findMaster ${stem}SL]
}

# Worst hold slack through a cell's outputs, over the corners loaded
proc vt_inst_hold {inst} {
  set worst 1.0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_min]
      if {$slack ne "" && [string is double $slack]} {
        set worst [expr {min($worst, $slack * 1e-12)}]
      }
    }
  }
  return $worst
}

set swapped {}
set refused {}
for {set pass 1} {$pass <= 20} {incr pass} {
  if {[sta::worst_slack_scene $slow max] >= $target} {
    break
  }
  set candidates {}
  foreach path_end [find_timing_paths -path_delay max -scenes [lindex $::env(CORNERS) 0] \
                      -group_path_count $path_count -endpoint_path_count 1 -slack_max $target] {
    # The path's pins hold the launch clock's tree too, and their order is
    # not relied on: only the pins between the launching register's output
    # and the endpoint count, and no cell that drives a clock net
    set pins [[$path_end path] pins]
    set launch -1
    set end -1
    set outputs {}
    set endpoint [get_full_name [get_property $path_end endpoint]]
    for {set k 0} {$k < [llength $pins]} {incr k} {
      set pin [lindex $pins $k]
      if {[get_full_name $pin] eq $endpoint} {
        set end $k
      } elseif {[get_property $pin direction] eq "output" && [[[sta::sta_to_db_inst [get_cells -of $pin]] getMaster] isSequential]} {
        lappend outputs $k
      }
    }
    # A clock gate's output on the clock's tree is sequential too: the
    # launching register's output is the one nearest the endpoint
    foreach k $outputs {
      if {$launch < 0 || abs($k - $end) < abs($launch - $end)} {
        set launch $k
      }
    }
    if {$launch < 0 || $end < 0} {
      continue
    }
    foreach pin [lrange $pins [expr {min($launch, $end) + 1}] [expr {max($launch, $end) - 1}]] {
      set inst [sta::sta_to_db_inst [get_cells -of $pin]]
      set master [$inst getMaster]
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {[get_property $pin direction] ne "output" || [$master isSequential] || [$master isBlock]
          || $net eq "NULL" || [$net getSigType] eq "CLOCK"
          || [dict exists $port_cells [$inst getName]] || [dict exists $refused [$inst getName]]
          || [vt_twin $inst] eq "NULL"} {
        continue
      }
      dict set candidates [$inst getName] 1
    }
  }
  if {[dict size $candidates] == 0} {
    puts "vt: pass $pass: no cell left to swap"
    break
  }
  # A swap in a session with several corners leaves the parasitics of the
  # cell's nets behind (the first try read -1,162 ps after six swaps), so
  # the extraction is read again after the swaps of each pass, and a swap
  # that takes hold under the margin is undone after that.
  set count 0
  set trial {}
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    dict set trial $name [$inst getMaster]
    $inst swapMaster [vt_twin $inst]
  }
  vt_read_parasitics
  set undone 0
  dict for {name old} $trial {
    set inst [$block findInst $name]
    if {[vt_inst_hold $inst] < $hold_margin} {
      $inst swapMaster $old
      dict set refused $name 1
      incr undone
      continue
    }
    dict set swapped $name [list [$old getName] [[$inst getMaster] getName]]
    incr count
  }
  if {$undone > 0} {
    vt_read_parasitics
  }
  vt_report "pass $pass, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# Pins over their slew limit at any corner: their drivers take the SLVT
# flavour, whose stronger drive sharpens the edge
proc vt_slew_drivers {} {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 4 }
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] 1
      }
    }
  }
  return [dict keys $drivers]
}
set slew_swaps {}
foreach name [vt_slew_drivers] {
  set inst [$block findInst $name]
  if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isSequential] || [dict exists $port_cells $name]
      || [vt_twin $inst] eq "NULL"} {
    puts "vt: slew: driver $name left as it is"
    continue
  }
  dict set slew_swaps $name [$inst getMaster]
  $inst swapMaster [vt_twin $inst]
}
vt_read_parasitics
dict for {name old} $slew_swaps {
  set inst [$block findInst $name]
  if {[vt_inst_hold $inst] < $hold_margin} {
    $inst swapMaster $old
    puts "vt: slew: driver $name undone for hold"
    continue
  }
  dict set swapped $name [list [$old getName] [[$inst getMaster] getName]]
}
vt_read_parasitics
puts "vt: slew: [dict size $slew_swaps] drivers swapped, [sta::max_slew_violation_count] slew violations left"

foreach {name masters} $swapped {
  puts "vt: $name [lindex $masters 0] -> [lindex $masters 1]"
}
puts "vt: [dict size $swapped] cells swapped, [dict size $refused] refused for hold"
vt_report "after"
report_checks -path_delay max -fields {slew cap} -digits 1
report_checks -path_delay min -fields {slew cap} -digits 1

set count 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![string match TAP* $master] && ![string match FILL* $master]
      && ![string match DECAP* $master]} {
    incr count
    if {[string match *_SL $master]} {
      incr slvt
    }
  }
}
puts [format "vt: SLVT %d of %d cells (%.1f%%)" $slvt $count [expr {100.0 * $slvt / $count}]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
