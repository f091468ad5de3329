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
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
