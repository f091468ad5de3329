# ==============================================================================
# synth_top.tcl: top synthesis with the slice as a black box
# ==============================================================================

source $::env(SCRIPTS_DIR)/synth.tcl

# The slang frontend leaves the slice's parameters on its black-box
# instances, and OpenSTA's netlist reader rejects them. The slice is
# hardened with its defaults, so they are removed and the netlist written
# again.
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
