# ==============================================================================
# top_taps.tcl: top clock trunk from the clk pin to taps and slices
# ==============================================================================

source $::env(FECD_SCRIPTS)/pre_cts.tcl
source $::env(FECD_SCRIPTS)/geometry.tcl
source $::env(FECD_SCRIPTS)/scan_util.tcl

# Grown over the whole die, the builder's tree dodges the slices and lands its
# leaves up to 240 ps apart. Each region of registers gets a tap buffer of its
# own here instead, the trunk to the taps and to the slice pins runs only
# through the south band and the strips between the slices, and the builder
# grows a compact tree under each tap. top_clock.tcl balances the branches.
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set ::top_clock_master [[ord::get_db] findMaster $::env(TOP_CLOCK_TAP_CELL)]

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]

set slices {}
foreach inst [find_master_insts fecd_slice] {
  set box [$inst getBBox]
  lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
  lappend slices [list [name_index $inst g_lane] [um [$box xMin]] [um [$box xMax]] \
    [um [$box yMin]] [um [$box yMax]] [um $pin_x] $inst]
}
set slices [lsort -real -index 1 $slices]
set slice_bottom [tcl::mathfunc::min {*}[lmap slice $slices {lindex $slice 3}]]
set slice_top [tcl::mathfunc::max {*}[lmap slice $slices {lindex $slice 4}]]

# Strips beside and between the slices, west to east
set edges [list $core_left]
foreach slice $slices {
  lappend edges [lindex $slice 1] [lindex $slice 2]
}
lappend edges $core_right
set strips {}
foreach {left right} $edges {
  lappend strips [expr {($left + $right) / 2.0}]
}

set trunk_y [expr {$core_bottom + $::env(SOUTH_BAND_HEIGHT) / 2.0}]
set north_y [expr {($slice_top + $core_top) / 2.0}]
lassign [keepout_box] keepout_left keepout_bottom keepout_right keepout_top

# ------------------------------------------------------------------------------
# Register regions
# ------------------------------------------------------------------------------

# Below the slices by lane, above them by strip, beside them by strip
proc nearest {values x} {
  set best 0
  for {set index 1} {$index < [llength $values]} {incr index} {
    if {abs($x - [lindex $values $index]) < abs($x - [lindex $values $best])} {
      set best $index
    }
  }
  return $best
}

# Slices that a register drives, through repeaters only
proc fed_slices {inst slices} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [list [$iterm getNet] 0]
    }
  }
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      set position [lsearch -exact [lmap slice $slices {lindex $slice 6}] $sink]
      if {$position >= 0} {
        lappend found $position
      } elseif {$depth < 8 && [is_repeater [$sink getMaster]]} {
        set output [$sink getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique -integer $found]
}

# Clock gates join the region where they stand, so that their registers are
# delayed with the rest of the region and not clocked straight off the root.
# A register under the slices that drives exactly one slice joins that
# slice's lane wherever it was placed, since its branch is balanced against
# the slice's input registers.
set lanes [lmap slice $slices {lindex $slice 5}]
set ::top_clock_members {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![$iterm isInputSignal] || !([is_register $master] || [string match ICG* [$master getName]])} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set x [um $x]
  set y [um $y]
  if {$y < $slice_bottom} {
    set fed [fed_slices $inst $slices]
    set region lane[expr {[llength $fed] == 1 ? $fed : [nearest $lanes $x]}]
  } elseif {$y > $slice_top} {
    set region north[nearest $strips $x]
  } else {
    set region strip[nearest $strips $x]
  }
  dict lappend ::top_clock_members $region $iterm
}
set members $::top_clock_members

# ------------------------------------------------------------------------------
# Trunk cells
# ------------------------------------------------------------------------------

set ::top_clock_count 0
proc trunk_buffer {input x y} {
  set block [ord::get_db_block]
  set name clktrunk_[incr ::top_clock_count]
  set inst [odb::dbInst_create $block $::top_clock_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Repeaters spread evenly along a path of corner points, none further apart
# than the spacing. The path's end is left for its load. Returns the net and
# location of every stage, the input first.
proc trunk_path {input points} {
  set spacing $::env(TOP_CLOCK_SPACING)
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  set steps [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set stages [list [concat [lindex $points 0] [list $input]]]
  set net $input
  set walked 0.0
  set step 1
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    while {$step < $steps && $step * $length / $steps <= $walked + $segment + 1e-6} {
      set along [expr {($step * $length / $steps - $walked) / max($segment, 1e-6)}]
      set x [expr {$x0 + ($x1 - $x0) * $along}]
      set y [expr {$y0 + ($y1 - $y0) * $along}]
      set net [trunk_buffer $net $x $y]
      lappend stages [list $x $y $net]
      incr step
    }
    set walked [expr {$walked + $segment}]
  }
  return $stages
}

proc nearest_stage {stages x y} {
  set best [lindex $stages 0]
  foreach stage $stages {
    lassign $stage stage_x stage_y
    if {abs($stage_x - $x) + abs($stage_y - $y) < abs([lindex $best 0] - $x) + abs([lindex $best 1] - $y)} {
      set best $stage
    }
  }
  return $best
}

proc tap {region input x y} {
  set block [ord::get_db_block]
  set members $::top_clock_members
  set inst [odb::dbInst_create $block $::top_clock_master clktap_$region]
  set net [odb::dbNet_create $block clktap_${region}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach iterm [dict get $members $region] {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::top_clock_taps [$net getName]
  puts [format "top_taps: clktap_%s at (%.1f, %.1f) drives %d registers" $region $x $y \
    [llength [dict get $members $region]]]
}

proc centroid {region} {
  set members $::top_clock_members
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [dict get $members $region] {
    lassign [$iterm getAvgXY] ok x y
    set sum_x [expr {$sum_x + [um $x]}]
    set sum_y [expr {$sum_y + [um $y]}]
  }
  set count [llength [dict get $members $region]]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# ------------------------------------------------------------------------------
# Spine along the south band
# ------------------------------------------------------------------------------

# The spine runs west and east from the clk pin. Each branch starts from the
# spine stage nearest to it, so that the far branches pass through as few
# stages as the distance allows.
set ::top_clock_taps {}
set ::top_clock_slices {}
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set root [trunk_buffer $clock_net $root_x $trunk_y]

set used {}
foreach region [dict keys $members] {
  if {[regexp {^(strip|north)(\d+)$} $region -> kind index]} {
    dict set used $index 1
  }
}
set ends [concat $lanes [lmap index [dict keys $used] {lindex $strips $index}]]
set east_end [expr {min([tcl::mathfunc::max {*}$ends], $keepout_left - 3.0)}]
set west_end [tcl::mathfunc::min {*}$ends]
set spine [list [list $root_x $trunk_y $root]]
foreach end [list $west_end $east_end] {
  if {abs($end - $root_x) > 1.0} {
    set stages [trunk_path $root [list [list $root_x $trunk_y] [list $end $trunk_y]]]
    # The path's end has no stage of its own, so the spine gets one there
    set last [lindex $stages end]
    set net [trunk_buffer [lindex $last 2] $end $trunk_y]
    lappend spine {*}[lrange $stages 1 end] [list $end $trunk_y $net]
  }
}

# ------------------------------------------------------------------------------
# Lanes and slices
# ------------------------------------------------------------------------------

# Each slice pin gets a driver of its own just below it, in the gap between
# its SRAM pair, so that its branch can be delayed alone
foreach slice $slices {
  lassign $slice lane left right bottom top x inst
  if {[dict exists $members lane$lane]} {
    lassign [centroid lane$lane] tap_x tap_y
    lassign [nearest_stage $spine $tap_x $trunk_y] start_x start_y start
    set stages [trunk_path $start [list [list $start_x $trunk_y] [list $tap_x $trunk_y] [list $tap_x $tap_y]]]
    tap lane$lane [lindex $stages end 2] $tap_x $tap_y
  }
  set driver_y [expr {$bottom - 3.0}]
  lassign [nearest_stage $spine $x $trunk_y] start_x start_y start
  set stages [trunk_path $start [list [list $start_x $trunk_y] [list $x $trunk_y] [list $x $driver_y]]]
  set net [trunk_buffer [lindex $stages end 2] $x $driver_y]
  set iterm [$inst findITerm clk]
  $iterm disconnect
  $iterm connect $net
  lappend ::top_clock_slices [$net getName]
}

# ------------------------------------------------------------------------------
# Strips and the north band
# ------------------------------------------------------------------------------

# Risers run up the middle of their strip. The east strip's riser leaves the
# spine's end and rounds the monitor keep-out.
foreach index [lsort -integer [dict keys $used]] {
  set strip_x [lindex $strips $index]
  set north [dict exists $members north$index]
  set top [expr {$north ? $north_y : [lindex [centroid strip$index] 1]}]
  lassign [nearest_stage $spine $strip_x $trunk_y] start_x start_y start
  set points [list [list $start_x $trunk_y]]
  if {$strip_x > $keepout_left} {
    set detour_y [expr {$keepout_top + 3.0}]
    lappend points [list $start_x $detour_y] [list $strip_x $detour_y]
  } else {
    lappend points [list $strip_x $trunk_y]
  }
  lappend points [list $strip_x $top]
  set riser [trunk_path $start $points]
  if {$north} {
    set net [trunk_buffer [lindex $riser end 2] $strip_x $top]
    lappend riser [list $strip_x $top $net]
  }
  if {[dict exists $members strip$index]} {
    lassign [centroid strip$index] tap_x tap_y
    set candidates [expr {[llength $riser] > 1 ? [lrange $riser 1 end] : $riser}]
    tap strip$index [lindex [nearest_stage $candidates $strip_x $tap_y] 2] $tap_x $tap_y
  }
  if {$north} {
    lassign [centroid north$index] tap_x tap_y
    set stages [trunk_path [lindex $riser end 2] [list [list $strip_x $top] [list $tap_x $top] [list $tap_x $tap_y]]]
    tap north$index [lindex $stages end 2] $tap_x $tap_y
  }
}

# ------------------------------------------------------------------------------
# Trees under the taps
# ------------------------------------------------------------------------------

# Only the tap nets, the register port clock and the gated clocks get trees,
# so that the builder leaves the trunk as it is. A gated clock left out of
# the list gets no tree at all.
set register_clock [[$block findBTerm wb_clk_i] getNet]
set gated_clocks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gated_clocks [$net getName]
    }
  }
}
set ::env(CTS_ARGS) [concat $::env(TOP_CTS_ARGS) \
  [list -clk_nets [concat $::top_clock_taps [list [$register_clock getName]] $gated_clocks]]]
puts "top_taps: gated clocks [join $gated_clocks {, }]"
puts "top_taps: $::top_clock_count trunk buffers, [llength $::top_clock_taps] taps, [llength $::top_clock_slices] slice drivers"
