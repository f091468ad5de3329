# ==============================================================================
# write_netlist.tcl: logical netlist of one database
# ==============================================================================

read_db $::env(NETLIST_ODB)

# Taps, fill and decap have no signal pin and no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_V)
