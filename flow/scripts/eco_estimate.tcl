# ==============================================================================
# eco_estimate.tcl: wire RC of the estimates in an ECO round
# ==============================================================================
#
# Sourced by the ECO scripts after the layer parasitics.

# Only the nets that the ECO changes are estimated; the rest keep their
# extracted parasitics. Routed among the old wires, the changed nets of the
# slice's fourth round came out with 1.54 times the estimated wire delay in
# all (1,080 against 701 ps over 115 nets, up to 3.5 times on one), those of
# the base top's second round with 1.14 times (2,242 against 1,972 ps over
# 1,127 nets, up to 3.8 times on one), so with
# ECO_ESTIMATE_SCALE the platform's signal wire resistance and capacitance
# per micron are both scaled by that factor for the estimates.
if {[info exists ::env(ECO_ESTIMATE_SCALE)]} {
  set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $channel]
  close $channel
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> wire_r wire_c]} {
    error "eco: no signal wire RC in the platform's setRC.tcl"
  }
  set_wire_rc -signal -resistance [expr {$wire_r * $::env(ECO_ESTIMATE_SCALE)}] \
    -capacitance [expr {$wire_c * $::env(ECO_ESTIMATE_SCALE)}]
  puts "eco: signal wire RC for estimates scaled by $::env(ECO_ESTIMATE_SCALE) from $wire_r and $wire_c"
}
