# ==============================================================================
# floorplan_size.tcl: die and core size from the netlist
# ==============================================================================

source $::env(FECD_SCRIPTS)/geometry.tcl

set margin $::env(CORE_MARGIN_UM)
set row_height 0.27
set site_width 0.054
lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height

if {![is_top_level]} {
  # ----------------------------------------------------------------------------
  # Slice: core for the target utilization on the final layout
  # ----------------------------------------------------------------------------

  # Flops are counted at their scan twin's area, since they are swapped next
  set cell_area 0.0
  set sram_area 0.0
  set sram_inputs 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set sram_area [expr {$sram_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          incr sram_inputs
        }
      }
      continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [master_size [lindex $::env(HOLD_BUF_CELL) 0]] buffer_width buffer_height
  set hold_area [expr {$sram_inputs * $::env(HOLD_BUFFERS_PER_PIN) * $buffer_width * $buffer_height}]
  set final_area [expr {$cell_area * $::env(AREA_GROWTH) + $hold_area + $sram_area}]
  set core_area [expr {$final_area / ($::env(TARGET_UTILIZATION) / 100.0)}]
  set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]

  # The SRAM columns and the strip between them set a floor on the width
  set min_width [expr {2 * ($sram_width + $::env(MACRO_ROWS_HALO_X)) + $::env(MIN_STRIP_WIDTH)}]
  set core_width [snap [expr {max($core_width, $min_width)}] [expr {4 * $site_width}]]
  set core_height [snap [expr {$core_width * $::env(CORE_ASPECT)}] [expr {2 * $row_height}]]

  puts [format "Slice sizing: cells %.0f um2 with scan, x %.2f, hold buffers %.0f um2 (%d SRAM inputs), SRAMs %.0f um2" \
    $cell_area $::env(AREA_GROWTH) $hold_area $sram_inputs $sram_area]
  puts [format "Slice sizing: core %.3f x %.3f um, projected utilization %.1f%%" \
    $core_width $core_height [expr {100.0 * $final_area / ($core_width * $core_height)}]]
} else {
  # ----------------------------------------------------------------------------
  # Top: four slices in a row over their SRAM pairs, between the bands
  # ----------------------------------------------------------------------------

  lassign [master_size fecd_slice] slice_width slice_height
  set core_width [expr {$::env(WEST_STRIP_WIDTH) + 4 * $slice_width + 3 * $::env(SLICE_CHANNEL) + $::env(EAST_BAND_WIDTH)}]
  set core_height [expr {$::env(SOUTH_BAND_HEIGHT) + $sram_height + $::env(SRAM_SLICE_GAP) + $slice_height + $::env(NORTH_BAND_HEIGHT)}]
  set core_width [snap $core_width [expr {4 * $site_width}]]
  set core_height [snap $core_height [expr {2 * $row_height}]]

  # Rev B loses exactly the cut, off the rows' grid, so that every other
  # pin, macro and slice keeps its base coordinates
  set core_height [expr {$core_height - $::env(NORTH_CUT)}]

  puts [format "Top sizing: slice %.3f x %.3f um, core %.3f x %.3f um, north cut %s um" \
    $slice_width $slice_height $core_width $core_height $::env(NORTH_CUT)]
}

set die_width [format %.3f [expr {$core_width + 2 * $margin}]]
set die_height [format %.3f [expr {$core_height + 2 * $margin}]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [format %.3f [expr {$margin + $core_width}]] [format %.3f [expr {$margin + $core_height}]]]
puts "Die $::env(DIE_AREA), core $::env(CORE_AREA)"
