# ==============================================================================
# geometry.tcl: floorplan slots shared by the floorplan hooks
# ==============================================================================

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000) / 1000.0}]
}

proc find_master_insts {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "master $name is not loaded"
  }
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc is_top_level {} {
  return [expr {[llength [find_master_insts fecd_slice]] > 0}]
}

# Index from an instance name such as g_lane[2].u_slice
proc name_index {inst loop} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "${loop}\\\[(\\d+)\\\]" $name -> index]} {
    error "[$inst getName] has no ${loop}\[\] index"
  }
  return $index
}

# Lower-left corner and orientation of every macro, keyed by instance name
proc macro_slots {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_left [um [$core xMin]]
  set core_bottom [um [$core yMin]]
  set core_right [um [$core xMax]]
  lassign [master_size $::env(SRAM_MASTER)] sram_width sram_height
  set slots {}

  if {![is_top_level]} {
    # Two columns of three, flush with the west and east core edges, pins
    # facing the central strip
    set pitch [expr {$::env(SRAM_COLUMN_HEIGHT) / 3.0}]
    foreach inst [find_master_insts $::env(SRAM_MASTER)] {
      set k [name_index $inst g_block]
      set row [expr {$k % 3}]
      set y [expr {$core_bottom + $row * $pitch}]
      if {$k < 3} {
        dict set slots [$inst getName] [list $core_left $y MY]
      } else {
        dict set slots [$inst getName] [list [expr {$core_right - $sram_width}] $y R0]
      }
    }
    return $slots
  }

  lassign [master_size fecd_slice] slice_width slice_height
  set sram_y [expr {$core_bottom + $::env(SOUTH_BAND_HEIGHT)}]
  set slice_y [expr {$sram_y + $sram_height + $::env(SRAM_SLICE_GAP)}]
  set gap $::env(SRAM_PAIR_GAP)

  # Slices go on the M5 track grid, which place_macro would otherwise round
  # up to, so that no channel grows past its width
  set track 0.048
  set first [expr {ceil(($core_left + $::env(WEST_STRIP_WIDTH)) / $track - 1e-6) * $track}]
  set pitch [expr {floor(($slice_width + $::env(SLICE_CHANNEL)) / $track + 1e-6) * $track}]
  foreach inst [find_master_insts fecd_slice] {
    set lane [name_index $inst g_lane]
    dict set slots [$inst getName] [list [expr {$first + $lane * $pitch}] $slice_y R0]
  }

  # Each lane's pair sits under its slice, pins facing the gap under the
  # slice's row input pins
  foreach inst [find_master_insts $::env(SRAM_MASTER)] {
    set lane [name_index $inst g_lane]
    set centre [expr {$first + $lane * $pitch + $slice_width / 2.0}]
    if {[string match *u_sram_even* [$inst getName]]} {
      dict set slots [$inst getName] [list [expr {$centre - $gap / 2.0 - $sram_width}] $sram_y MY]
    } else {
      dict set slots [$inst getName] [list [expr {$centre + $gap / 2.0}] $sram_y R0]
    }
  }
  return $slots
}

# Monitor keep-out at the south-east corner of the die
proc keepout_box {} {
  set die [[ord::get_db_block] getDieArea]
  set size $::env(KEEPOUT_SIZE)
  set right [um [$die xMax]]
  set bottom [um [$die yMin]]
  return [list [expr {$right - $size}] $bottom $right [expr {$bottom + $size}]]
}
