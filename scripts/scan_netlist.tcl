# ==============================================================================
# scan_netlist.tcl: logic netlist and pin directions of a database
# ==============================================================================

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Physical-only masters
# ------------------------------------------------------------------------------

set physical {}
set used {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $used $name] || $name in $physical} {
    continue
  }
  if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]
      || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  } else {
    dict set used $name $master
  }
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

if {[llength $physical] > 0} {
  write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
} else {
  write_verilog $::env(SCAN_NETLIST)
}

# ------------------------------------------------------------------------------
# Signal pins of every master in use
# ------------------------------------------------------------------------------

set pins [open $::env(SCAN_PINS) w]
dict for {name master} $used {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $pins "$name [$mterm getName] [$mterm getIoType]"
  }
}
close $pins
puts "Scan netlist: [dict size $used] masters, [llength $physical] physical-only left out"
