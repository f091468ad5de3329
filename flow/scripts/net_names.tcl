# ==============================================================================
# net_names.tcl: nets renamed where they share an instance's name
# ==============================================================================

# insert_buffer counts buffer and net names from one number, so a buffer and
# a net given the same prefix can end up with the same name. SPEF then reads
# the net's nodes (name:N) as that instance's pins and drops them.
proc fecd_split_net_names {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      append new _
    }
    $net rename $new
    incr renamed
  }
  puts "net_names: $renamed nets renamed"
  return $renamed
}
