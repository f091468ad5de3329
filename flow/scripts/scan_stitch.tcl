# ==============================================================================
# scan_stitch.tcl: scan chains stitched by location
# ==============================================================================

source $::env(FECD_SCRIPTS)/scan_util.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Rough placement
# ------------------------------------------------------------------------------

# The pins are placed with the floorplan, so the flow skips this step. The
# chains still need locations to follow.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ------------------------------------------------------------------------------
# Free chains
# ------------------------------------------------------------------------------

# A chain is free when its scan input drives nothing and its scan output is
# tied off. At the tops, the slices' own chains are already wired through.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  lassign [register_behind [$bterm getNet]] kind driver
  if {$kind ne "logic" || ![string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  set input [$block findBTerm "scan_in\[$index\]"]
  set input_net [$input getNet]
  if {$input_net ne "NULL" && [llength [$input_net getITerms]] > 0} {
    continue
  }
  lappend chains $index
}
set chains [lsort -integer $chains]

# ------------------------------------------------------------------------------
# Registers by clock domain
# ------------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
  if {[is_scan_register [$inst getMaster]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}
if {[llength $chains] == 0 || [dict size $domains] == 0} {
  error "scan stitch: [llength $chains] free chains, [dict size $domains] clock domains"
}
if {[dict size $domains] > [llength $chains]} {
  error "scan stitch: more clock domains than free chains"
}

# Each domain gets its own chains, one at least, the rest by register count.
# Chains never mix clocks, so no lockup latch is needed.
set order [lsort -decreasing -integer -index 1 [lmap {domain insts} $domains {list $domain [llength $insts]}]]
set total 0
foreach entry $order { incr total [lindex $entry 1] }
set shares {}
set left [llength $chains]
foreach entry $order {
  lassign $entry domain count
  set others [expr {[dict size $domains] - [dict size $shares] - 1}]
  set share [expr {max(1, min($left - $others, round(double($count) / $total * [llength $chains])))}]
  dict set shares $domain $share
  incr left -$share
}
if {$left > 0} {
  dict incr shares [lindex $order 0 0] $left
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set next_chain 0
dict for {domain insts} $domains {
  set count [dict get $shares $domain]

  # Vertical stripes of equal register count, one a chain
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
  set size [expr {int(ceil(double([llength $by_x]) / $count))}]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set members [lrange $by_x [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]

    # Up the west half of the stripe and down the east half, so that both
    # ends lie near the scan pins on the south edge
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -decreasing -integer -index 2 [lrange $members $half end]]
    set path [lmap entry [concat $up $down] {lindex $entry 0}]

    # A synchronizer's first stage never ends a chain, or the crossing check
    # sees it feed a port
    set last [expr {[llength $path] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
      if {![takes_foreign_signal [lindex $path $position]]} {
        break
      }
    }
    if {$position < 0} {
      error "scan stitch: every register of chain [lindex $chains $next_chain] takes a foreign signal"
    }
    set path [concat [lreplace $path $position $position] [list [lindex $path $position]]]

    set index [lindex $chains $next_chain]
    incr next_chain
    set input [$block findBTerm "scan_in\[$index\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $input connect $net
    }
    foreach inst $path {
      connect_pin [$inst findITerm SI] $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        [$inst findITerm QN] connect $net
      }
    }

    # Hand the scan output from its tie cell to the chain's last register,
    # and remove the tie and the buffers that served only the port
    set output [$block findBTerm "scan_out\[$index\]"]
    set tied [$output getNet]
    $output disconnect
    $output connect $net
    while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
      set driver ""
      set loads 0
      foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0 || $driver eq ""} {
        break
      }
      set input [$driver findITerm A]
      set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tied
      set tied $upstream
    }
    puts "Scan chain $index: [llength $path] registers on $domain"
  }
}
