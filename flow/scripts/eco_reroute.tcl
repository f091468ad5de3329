# ==============================================================================
# eco_reroute.tcl: every signal wire routed again after an ECO
# ==============================================================================
#
# Sourced by the ECO scripts after the global route of the edited database.
# With ECO_REROUTE_ALL = 1 every signal and clock net loses its detailed wires
# and keeps the new guides, so detailed routing starts from the guides as in
# the flow's own route stage. Routing only the changed nets among the old
# wires started from thousands of violations, detoured around them and undid
# the ECO's gain (runs E1 and 17), or stopped on a pin without access
# (DRT-1231). Returns 1 when the wires were removed.

if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  set eco_block [ord::get_db_block]
  set eco_wires 0
  set eco_unguided 0
  foreach net [$eco_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr eco_wires
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
      incr eco_unguided
    }
  }
  puts "eco: wires of $eco_wires nets removed, $eco_unguided connected nets without guides"
  if {$eco_unguided > 0} {
    error "eco: nets without route guides ahead of the full detailed route"
  }
  return 1
}
return 0
