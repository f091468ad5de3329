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
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef

  # Layers left open to the level above lose their blanket obstruction. Only
  # supply straps lie there, and they are pins.
  if {[info exists ::env(ABSTRACT_OPEN_LAYERS)] && $::env(ABSTRACT_OPEN_LAYERS) ne ""} {
    set channel [open $lef]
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
    set channel [open $lef w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    puts "abstract: $dropped obstruction lines on $::env(ABSTRACT_OPEN_LAYERS) removed"
  }
}
