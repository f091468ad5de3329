# ==============================================================================
# check_floorplan.tcl: layout against floorplan, scan and cell targets
# ==============================================================================

source $::env(FECD_SCRIPTS)/geometry.tcl
source $::env(FECD_SCRIPTS)/scan_util.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set ::failures 0

proc verdict {ok name detail} {
  puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a al ab ar at
  lassign $b bl bb br bt
  return [expr {$al < $br && $bl < $ar && $ab < $bt && $bb < $at}]
}

proc covers {outer inner} {
  lassign $outer ol ob or ot
  lassign $inner il ib ir it
  return [expr {$ol <= $il + 1e-3 && $ob <= $ib + 1e-3 && $or >= $ir - 1e-3 && $ot >= $it - 1e-3}]
}

set top [is_top_level]
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set srams [find_master_insts $::env(SRAM_MASTER)]
set slices [find_master_insts fecd_slice]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  $utilization $cell_area $macro_area $core_width $core_height]
set final [expr {[info exists ::env(CHECK_FINAL)] && $::env(CHECK_FINAL)}]
if {$top} {
  verdict 1 utilization $detail
} elseif {$final} {
  # The routed slice holds the target to within two points
  set target $::env(TARGET_UTILIZATION)
  verdict [expr {abs($utilization - $target) <= 2.0}] utilization "$detail, target $target%"
} else {
  # The placed slice has no tree or hold buffers yet, so only a gross miss fails
  set target $::env(TARGET_UTILIZATION)
  verdict [expr {$utilization > $target - 20 && $utilization < $target + 5}] utilization "$detail, target $target% on the final layout"
  set aspect [expr {$core_height / $core_width}]
  verdict [expr {abs($aspect - $::env(CORE_ASPECT)) < 0.02 * $::env(CORE_ASPECT)}] core_aspect [format "%.3f" $aspect]
}

# ------------------------------------------------------------------------------
# Threshold voltage mix
# ------------------------------------------------------------------------------

# Share of SLVT among the level's own logic cells, fill, taps and decaps aside
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
verdict [expr {$logic_cells > 0 && $slvt_share <= 28.0}] slvt_share \
  [format "%.1f%% (%d of %d cells), at most 28%%" $slvt_share $slvt_cells $logic_cells]

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

# The slice's signals stay below M6, which carries its straps and is left to
# the top's routes across the slice
set layer_limit [expr {$top ? "M7" : "M6"}]
set signal_limit [expr {$top ? "M7" : "M5"}]
verdict [expr {$::env(MAX_ROUTING_LAYER) eq $signal_limit}] routing_layers "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER), expected $signal_limit"
set signal_level [[[ord::get_db_tech] findLayer $signal_limit] getRoutingLevel]
set high_signals 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_level} {
      incr high_signals
      break
    }
  }
}
verdict [expr {$high_signals == 0}] signal_layers "$high_signals signal nets routed above $signal_limit"
set limit_level [[[ord::get_db_tech] findLayer $layer_limit] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
        dict set high [$layer getName] 1
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
        dict set high [$layer getName] 1
      }
    }
  }
}
verdict [expr {[dict size $high] == 0}] grid_layers "supply wires and pins above $layer_limit: [dict keys $high]"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  verdict [expr {[dict keys $layers] eq $layer_limit}] supply_pins "$supply pins on [dict keys $layers]"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

if {$top} {
  set sides {
    clk south rst_n south in_* west out_* east st_* north wb_* south
    scan_en south test_mode south scan_in* south scan_out* south
  }
} else {
  set sides {
    clk south rst_n south row_* south cfg_* south dec_* north ev_* north
    scan_en south test_mode south scan_in* south scan_out* south
  }
}

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [box_um $box]
}

set wrong {}
set unplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced $name
    continue
  }
  lassign [pin_box $bterm] left bottom right top_edge
  set side ""
  if {abs($left - $die_left) < 1e-3} { set side west }
  if {abs($right - $die_right) < 1e-3} { set side east }
  if {abs($bottom - $die_bottom) < 1e-3} { set side south }
  if {abs($top_edge - $die_top) < 1e-3} { set side north }
  if {$side ne $expected} {
    lappend wrong "$name:$side"
  }
  incr checked
}
verdict [expr {[llength $wrong] == 0 && [llength $unplaced] == 0}] pin_sides \
  "$checked pins; wrong side: [lrange $wrong 0 9]; unplaced: [lrange $unplaced 0 9]"

# Row input pins between the SRAM columns, decoded outputs at the north centre
if {!$top} {
  lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
  set strip_left [expr {$core_left + $sram_width}]
  set strip_right [expr {$core_right - $sram_width}]
  set outside {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|row_|scan_|test_mode|rst_n|cfg_)} $name] && [llength [$bterm getBPins]] > 0} {
      lassign [pin_box $bterm] left
      if {$left < $strip_left || $left > $strip_right} {
        lappend outside $name
      }
    }
  }
  verdict [expr {[llength $outside] == 0}] south_pins_in_strip "outside [format %.1f $strip_left] to [format %.1f $strip_right] um: [lrange $outside 0 9]"
} else {
  # Every pin but the status row, and every macro, stays below the strip
  # that Rev B gives up
  set strip [expr {$die_top + $::env(NORTH_CUT) - $::env(REVB_CUT)}]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0 || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [pin_box $bterm] left bottom right top_edge
    if {[string match out_* $name] && $bottom < ($die_bottom + $die_top) / 2.0} {
      lappend misplaced "$name:lower_half"
    }
    if {![string match st_* $name] && $top_edge > $strip + 1e-3} {
      lappend misplaced "$name:north_strip"
    }
  }
  foreach inst [concat $srams $slices] {
    if {[lindex [box_um [$inst getBBox]] 3] > $strip + 1e-3} {
      lappend misplaced "[$inst getName]:north_strip"
    }
  }
  verdict [expr {[llength $misplaced] == 0}] revb_strip_clear \
    [format "below %.3f um; misplaced: %s" $strip [lrange $misplaced 0 9]]
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Side of a macro on which its signal pins lie, after orientation
proc pin_side {inst} {
  set box [box_um [$inst getBBox]]
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + [um [$pin xMin]] + [um [$pin xMax]]}]
    incr count 2
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

set unplaced_macros {}
foreach inst [concat $srams $slices] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend unplaced_macros "[$inst getName]:[$inst getPlacementStatus]"
  }
}
verdict [expr {[llength $unplaced_macros] == 0}] macros_fixed "not fixed: [lrange $unplaced_macros 0 5]"

# Macros inside the core, on the grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
set macro_boxes {}
foreach inst [concat $srams $slices] {
  set box [box_um [$inst getBBox]]
  lassign [$inst getLocation] x y
  if {![covers $core $box] || $x % $grid != 0 || $y % $grid != 0} {
    lappend illegal [$inst getName]
  }
  foreach {other other_box} $macro_boxes {
    if {[overlaps $box $other_box]} {
      lappend illegal "[$inst getName]/$other"
    }
  }
  lappend macro_boxes [$inst getName] $box
}
verdict [expr {[llength $illegal] == 0}] macros_legal "outside the core, off grid or overlapping: [lrange $illegal 0 5]"

# Supply pins of every instance on a supply net
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict [expr {[llength $unconnected] == 0}] supply_connected "[llength $unconnected] unconnected: [lrange $unconnected 0 3]"

set facing {}
foreach inst $srams {
  set box [box_um [$inst getBBox]]
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  if {$top} {
    # Towards the gap under the slice above
    set target ""
    foreach slice $slices {
      lassign [box_um [$slice getBBox]] left bottom right
      if {$centre > $left && $centre < $right} {
        set target [expr {($left + $right) / 2.0}]
      }
    }
    if {$target eq ""} {
      lappend facing "[$inst getName]:no_slice_above"
      continue
    }
  } else {
    set target [expr {($core_left + $core_right) / 2.0}]
  }
  set expected [expr {$target > $centre ? "east" : "west"}]
  set side [pin_side $inst]
  if {$side ne $expected} {
    lappend facing "[$inst getName]:[$inst getOrient]:$side"
  }
}
verdict [expr {[llength $facing] == 0 && [llength $srams] > 0}] sram_orientation \
  "[llength $srams] SRAMs; pins facing away: [lrange $facing 0 5]"

if {!$top} {
  set stray {}
  foreach inst $srams {
    lassign [box_um [$inst getBBox]] left bottom right top_edge
    set flush [expr {abs($left - $core_left) < 1e-3 || abs($right - $core_right) < 1e-3}]
    if {!$flush || $top_edge > $core_bottom + $::env(SRAM_COLUMN_HEIGHT) + 1e-3} {
      lappend stray [$inst getName]
    }
  }
  verdict [expr {[llength $stray] == 0}] sram_columns "outside the flush southern columns: $stray"
} else {
  # Slices in lane order, one row, channels no wider than planned
  set row {}
  foreach inst $slices {
    lappend row [list [name_index $inst g_lane] {*}[box_um [$inst getBBox]]]
  }
  set row [lsort -integer -index 0 $row]
  set widest 0.0
  set ordered 1
  for {set i 1} {$i < [llength $row]} {incr i} {
    lassign [lindex $row [expr {$i - 1}]] lane left bottom right
    lassign [lindex $row $i] next_lane next_left next_bottom
    set channel [expr {$next_left - $right}]
    set widest [expr {max($widest, $channel)}]
    if {$channel < 0 || abs($next_bottom - $bottom) > 1e-3} {
      set ordered 0
    }
  }
  verdict [expr {[llength $row] == 4 && $ordered && $widest <= $::env(SLICE_CHANNEL) + 1e-3}] slice_row \
    [format "%d slices, widest channel %.2f um" [llength $row] $widest]
}

# ------------------------------------------------------------------------------
# Monitor keep-out
# ------------------------------------------------------------------------------

if {$top} {
  set keepout [keepout_box]
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout] && [$inst isPlaced]} {
      lappend intruders [$inst getName]
    }
  }
  verdict [expr {[llength $intruders] == 0}] keepout_cells "[llength $intruders] in [format {%.1f %.1f %.1f %.1f} {*}$keepout]: [lrange $intruders 0 5]"

  set placement 0
  foreach blockage [$block getBlockages] {
    if {[covers [box_um [$blockage getBBox]] $keepout]} {
      set placement 1
    }
  }
  verdict $placement keepout_placement "placement blockage over the keep-out"

  set layers {}
  foreach obstruction [$block getObstructions] {
    if {[covers [box_um [$obstruction getBBox]] $keepout]} {
      dict set layers [[[$obstruction getBBox] getTechLayer] getName] 1
    }
  }
  set missing {}
  foreach layer {M1 M2 M3 M4} {
    if {![dict exists $layers $layer]} {
      lappend missing $layer
    }
  }
  verdict [expr {[llength $missing] == 0}] keepout_routing "routing blockage missing on: $missing"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set chains 0
set problems {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lassign [register_behind [$bterm getNet]] kind driver
  if {$kind eq "logic" && [[$driver getMaster] isBlock]} {
    # A slice's own chain, passed through the top
    incr chains
    continue
  }
  set chain [trace_chain [$bterm getName]]
  if {$chain eq ""} {
    lappend problems "$index:absent"
    continue
  }
  lassign $chain input registers
  if {$input ne "scan_in\[$index\]"} {
    lappend problems "$index:starts_at_$input"
  }
  if {[takes_foreign_signal [lindex $registers end]]} {
    lappend problems "$index:ends_on_synchronizer"
  }
  puts [format "     chain %-2d %6d registers on %s" $index [llength $registers] [clock_root [lindex $registers 0]]]
  incr chains
}
set loose 0
foreach inst [$block getInsts] {
  if {[is_scan_register [$inst getMaster]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
verdict [expr {[llength $problems] == 0 && $chains > 0 && $loose == 0}] scan_chains \
  "$chains chains, $loose scan registers unstitched, problems: $problems"

# ------------------------------------------------------------------------------
# Rev B against the base
# ------------------------------------------------------------------------------

# Rev B keeps every west, east and south pin and every macro where the base
# has them, and moves the north pins down by the cut, in order
if {[info exists ::env(REFERENCE_ODB)] && $::env(REFERENCE_ODB) ne ""} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $::env(REFERENCE_ODB)
  set base [[$reference getChip] getBlock]
  set cut [expr {[um [[$base getDieArea] yMax]] - $die_top}]
  verdict [expr {abs($cut - $::env(NORTH_CUT)) < 1e-3}] revb_outline [format "%.3f um lower than the base" $cut]

  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
      continue
    }
    set name [$bterm getName]
    set twin [$base findBTerm $name]
    if {$twin eq "NULL" || [llength [$twin getBPins]] == 0} {
      lappend moved "$name:missing"
      continue
    }
    lassign [pin_box $bterm] left bottom right top_edge
    lassign [box_um [[lindex [$twin getBPins] 0] getBBox]] base_left base_bottom base_right base_top
    set shift [expr {[string match st_* $name] ? $cut : 0.0}]
    if {abs($left - $base_left) > 1e-3 || abs($bottom + $shift - $base_bottom) > 1e-3} {
      lappend moved $name
    }
  }
  verdict [expr {[llength $moved] == 0}] revb_pins "differ from the base: [lrange $moved 0 9]"

  set shifted {}
  foreach inst [concat $srams $slices] {
    set name [regsub {^u_fecd\.} [$inst getName] ""]
    set twin [$base findInst $name]
    if {$twin eq "NULL" || [$twin getOrient] ne [$inst getOrient] || [$twin getLocation] ne [$inst getLocation]} {
      lappend shifted $name
    }
  }
  verdict [expr {[llength $shifted] == 0}] revb_macros "differ from the base: [lrange $shifted 0 5]"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$::failures > 0} {
  puts "CHECK FAIL: $::failures failed"
  exit 1
}
puts "CHECK PASS"
