# ==============================================================================
# macros.tcl: macros, monitor keep-out and input register region
# ==============================================================================

source $::env(FECD_SCRIPTS)/geometry.tcl

set block [ord::get_db_block]

dict for {name slot} [macro_slots] {
  lassign $slot x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

if {[is_top_level]} {
  # No cells and no M1 to M4 routing in the monitor's corner
  lassign [keepout_box] left bottom right top
  odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  foreach layer {M1 M2 M3 M4} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  }

  # Rows under the keep-out are cut back to its west edge, because tapcell
  # ignores placement blockages and would put taps and endcaps there
  set edge [dbu $left]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $top] || [$box xMax] <= $edge} {
      continue
    }
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set spacing [$row getSpacing]
    set count [expr {($edge - $x) / $spacing}]
    set name [$row getName]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$count > 0} {
      odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $count $spacing
    }
  }
  puts "Keep-out: [keepout_box]"
}

if {[is_top_level]} {
  # ----------------------------------------------------------------------------
  # Port register regions
  # ----------------------------------------------------------------------------

  # The input register stays in the south-west corner beside its pins and the
  # output register in the east band. Left free, the placer pulls both towards
  # the lanes and leaves the ports a cycle of wire. From the corner the input
  # bus runs east under the slices, where every layer is free, and not over
  # slice 0, where only M6 runs east.
  source $::env(FECD_SCRIPTS)/scan_util.tcl

  proc input_registers {pattern} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      set pending [list [$bterm getNet]]
      for {set depth 0} {$depth < 4 && [llength $pending] > 0} {incr depth} {
        set next {}
        foreach net $pending {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
              continue
            }
            set inst [$iterm getInst]
            if {[is_register [$inst getMaster]] && [[$iterm getMTerm] getName] eq "D"} {
              dict set registers [$inst getName] $inst
            } elseif {[is_repeater [$inst getMaster]]} {
              lappend next [[$inst findITerm Y] getNet]
            }
          }
        }
        set pending $next
      }
    }
    return [dict values $registers]
  }

  proc output_registers {pattern} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lassign [register_behind [$bterm getNet]] kind driver
        if {$kind eq "register"} {
          lappend registers $driver
        }
      }
    }
    return $registers
  }

  proc add_region {name box insts} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
      $group addInst $inst
    }
    puts "Region $name: [llength $insts] registers"
  }

  lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
  lassign [master_size fecd_slice] slice_width slice_height
  set core [$block getCoreArea]
  set core_left [um [$core xMin]]
  set core_right [um [$core xMax]]
  set sram_bottom [expr {[um [$core yMin]] + $::env(SOUTH_BAND_HEIGHT)}]
  set slice_top [expr {$sram_bottom + $sram_height + $::env(SRAM_SLICE_GAP) + $slice_height}]

  set first_sram [tcl::mathfunc::min {*}[lmap inst [find_master_insts $::env(SRAM_MASTER)] {
    um [[$inst getBBox] xMin]
  }]]
  set slice_bottom [expr {$sram_bottom + $sram_height + $::env(SRAM_SLICE_GAP)}]
  add_region input_register \
    [list $core_left [um [$core yMin]] [expr {$first_sram - $::env(MACRO_ROWS_HALO_X)}] $slice_bottom] \
    [input_registers in_*]
  add_region output_register \
    [list [expr {$core_right - $::env(EAST_BAND_WIDTH)}] $sram_bottom $core_right $slice_top] \
    [output_registers out_*]
}
