# ==============================================================================
# abstract.tcl: slice LEF and one corner's Liberty view
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source [expr {[info exists ::env(ABSTRACT_SOURCE)] ? $::env(ABSTRACT_SOURCE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$source.odb

# Without port drivers, because write_timing_model counts the clock port's
# driver into every arc
set ::env(FECD_VIEWS) 1
set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $::env(FECD_SDC)
  read_spef $spef
} elseif {[string match 5_1_grt* $source]} {
  # Early views for a top that starts before the slice is routed
  set ::clock_tree_built 1
  read_sdc $::env(FECD_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -global_routing
} elseif {$source eq "3_place"} {
  read_sdc $::env(FECD_SDC)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  error "abstract: $spef is missing"
}

set corner $::env(ABSTRACT_CORNER)
set_clock_latency -source 0 [all_clocks]

# write_timing_model takes an ideal edge at every input. The setup arcs are
# written for the slowest edge the top may deliver, and the same edge becomes
# each timed input's max_transition, so that the top repairs its drivers to
# it and its slew checks hold it. The hold arcs keep the ideal edge, which is
# the safe side for hold.
set input_slew $::env(VIEW_INPUT_SLEW_PS)
set_input_transition -max $input_slew [all_inputs -no_clocks]
set view $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view

set channel [open $view]
set text [read $channel]
close $channel
set pattern {(\n    pin\("[^"]+"\) \{\n      direction : input;\n)(?=      capacitance : [0-9.]+;\n      timing\(\))}
set limited [regsub -all $pattern $text "\\1      max_transition : $input_slew;\n" text]
if {$limited == 0} {
  error "abstract: no timed input pin in $view"
}
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "abstract: $limited timed inputs limited to $input_slew ps"

if {$corner eq "slow"} {
  # The LEF is replaced only when its content changes, since the tops'
  # stages take its date
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  set written $lef.new
  write_abstract_lef -bloat_occupied_layers $written

  # Layers left open to the level above lose their blanket obstruction. Only
  # supply straps lie there, and they are pins.
  if {[info exists ::env(ABSTRACT_OPEN_LAYERS)] && $::env(ABSTRACT_OPEN_LAYERS) ne ""} {
    set channel [open $written]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    set in_obs 0
    set skip 0
    set dropped 0
    foreach line $lines {
      set word [lindex [string trim $line] 0]
      if {$word eq "OBS"} {
        set in_obs 1
      } elseif {$in_obs && $word eq "END"} {
        set in_obs 0
        set skip 0
      } elseif {$in_obs && $word eq "LAYER"} {
        set skip [expr {[lindex [string trim $line] 1] in $::env(ABSTRACT_OPEN_LAYERS)}]
      }
      if {$in_obs && $skip} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped == 0} {
      error "abstract: no obstruction found on $::env(ABSTRACT_OPEN_LAYERS)"
    }
    set channel [open $written w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "abstract: $dropped obstruction lines on $::env(ABSTRACT_OPEN_LAYERS) removed"
  }
  if {[file exists $lef] && [exec cat $lef] eq [exec cat $written]} {
    file delete $written
    puts "abstract: $lef unchanged"
  } else {
    file rename -force $written $lef
  }
}
