# ==============================================================================
# slvt_swap.tcl: every logic cell turned SLVT, for the check's self-test
# ==============================================================================

read_db $::env(CHECK_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name {_SL} slvt_name]} {
    continue
  }
  set master [$db findMaster $slvt_name]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
  }
}
puts "slvt_swap: $swapped cells turned SLVT"
write_db $::env(SWAPPED_ODB)
