# ==============================================================================
# pins.tcl: pin rows on each edge, from the data flow
# ==============================================================================

source $::env(FECD_SCRIPTS)/geometry.tcl

# Hooks are sourced inside a procedure, so the procedures below share these
# through the global namespace
set die [[ord::get_db_block] getDieArea]
set ::die_width [um [$die xMax]]
set ::die_height [um [$die yMax]]
set ::track 0.048
set ::track_offset 0.012
set die_width $::die_width
set track $::track

# Ports matching the patterns, bits in ascending order
proc ports {args} {
  set found {}
  foreach pattern $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        if {![regexp {\[(\d+)\]$} $name -> bit]} {
          set bit 0
        }
        lappend bits [list $bit $name]
      }
    }
    foreach entry [lsort -integer -index 0 $bits] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# One row of pins along an edge, centred on a point or started from it
proc place_row {names edge position pitch {anchor centre}} {
  set track $::track
  set count [llength $names]
  if {$anchor eq "centre"} {
    set position [expr {$position - ($count - 1) * $pitch / 2.0}]
  }
  set layer [expr {$edge in {south north} ? "M5" : "M4"}]
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set length [expr {4 * $width}]
  foreach name $names {
    set along [expr {$::track_offset + round(($position - $::track_offset) / $track) * $track}]
    switch $edge {
      south { set location [list $along 0]; set size [list $width $length] }
      north { set location [list $along $::die_height]; set size [list $width $length] }
      west  { set location [list 0 $along]; set size [list $length $width] }
      east  { set location [list $::die_width $along]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

if {![is_top_level]} {
  # ----------------------------------------------------------------------------
  # Slice: rows in at the south centre, decoded rows out at the north centre
  # ----------------------------------------------------------------------------

  set centre [expr {$die_width / 2.0}]
  set pitch [expr {4 * $track}]

  set row_pins [ports row_valid row_start row_data*]
  set half [expr {[llength $row_pins] / 2}]
  set south_centre [concat [lrange $row_pins 0 [expr {$half - 1}]] clk [lrange $row_pins $half end]]
  place_row $south_centre south $centre $pitch
  set south_span [expr {[llength $south_centre] * $pitch / 2.0 + $pitch}]
  set control [ports rst_n cfg_level* cfg_enable]
  place_row [lreverse $control] south [expr {$centre - $south_span}] [expr {-$pitch}] start
  place_row [ports scan_en test_mode scan_in* scan_out*] south [expr {$centre + $south_span}] $pitch start

  set north_centre [ports dec_valid dec_start dec_data*]
  place_row $north_centre north $centre $pitch
  set north_span [expr {[llength $north_centre] * $pitch / 2.0 + $pitch}]
  set events_west [ports ev_valid ev_restart ev_sync ev_corrected*]
  place_row [lreverse $events_west] north [expr {$centre - $north_span}] [expr {-$pitch}] start
  place_row [ports ev_uncorrected* ev_cancelled* ev_held*] north [expr {$centre + $north_span}] $pitch start
  return
}

# ------------------------------------------------------------------------------
# Top: input west, output upper east, status north, register port and test south
# ------------------------------------------------------------------------------

set margin $::env(CORE_MARGIN_UM)
lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
lassign [master_size fecd_slice] slice_width slice_height
set sram_bottom [expr {$margin + $::env(SOUTH_BAND_HEIGHT)}]
set slice_top [expr {$sram_bottom + $sram_height + $::env(SRAM_SLICE_GAP) + $slice_height}]

# Input bus at the foot of the west edge, on every other track
set inputs [ports in_valid in_start in_data*]
place_row $inputs west $margin [expr {2 * $track}] start

# Output bus down from the top of the slices
set outputs [ports out_valid out_start out_data*]
place_row [lreverse $outputs] east $slice_top [expr {-4 * $track}] start

# Status in order along the north edge, which Rev B moves down with the die
place_row [ports st_valid st_uncorrected st_sync st_corrected*] north [expr {$die_width / 2.0}] [expr {4 * $track}]

# Register port west of the clock, test east of it, clear of the keep-out
set pitch [expr {4 * $track}]
place_row [ports clk rst_n] south [expr {$die_width / 2.0}] $pitch
place_row [ports wb_clk_i wb_rst_i wb_cyc_i wb_stb_i wb_we_i wb_adr_i* wb_sel_i* wb_dat_i* wb_dat_o* wb_ack_o] \
  south [expr {$die_width / 4.0}] $pitch
place_row [ports scan_en test_mode scan_in* scan_out*] south [expr {3 * $die_width / 4.0 - $::env(KEEPOUT_SIZE)}] $pitch
