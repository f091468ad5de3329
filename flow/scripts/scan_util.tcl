# ==============================================================================
# scan_util.tcl: clock domains and chain tracing on the database
# ==============================================================================

proc is_register {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]
}

proc is_scan_register {master} {
  return [string match SDF* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

# Driver of a net: {port NAME}, {inst ITERM} or {}
proc net_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  return {}
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "inst"} {
      return ""
    }
    set gate [$driver getInst]
    set iterm [$gate findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$gate findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# A register takes a foreign signal, as a synchronizer's first stage does,
# when its D cone reaches a register of another clock
proc takes_foreign_signal {inst} {
  set domain [clock_root $inst]
  set pending [list [$inst findITerm D]]
  set seen {}
  set visits 0
  while {[llength $pending] > 0 && $visits < 4000} {
    set iterm [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr visits
    lassign [net_driver [$iterm getNet]] kind driver
    if {$kind ne "inst"} {
      continue
    }
    set source [$driver getInst]
    if {[dict exists $seen [$source getName]]} {
      continue
    }
    dict set seen [$source getName] 1
    set master [$source getMaster]
    if {[is_register $master]} {
      if {[clock_root $source] ne $domain} {
        return 1
      }
      continue
    }
    if {[$master isBlock]} {
      continue
    }
    foreach input [$source getITerms] {
      if {[$input isInputSignal]} {
        lappend pending $input
      }
    }
  }
  return 0
}

# Register whose output reaches a net through repeaters, and the inversions
proc register_behind {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [net_driver $net] kind driver
    if {$kind ne "inst"} {
      return [list $kind $driver $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_register $master]} {
      return [list register $inst $inversions]
    }
    if {![is_repeater $master]} {
      return [list logic $inst $inversions]
    }
    if {[string match *INV* [$master getName]]} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Chain ending on a scan output port, from its last register back to the
# scan input: {input_port registers}, or {} when the port has no chain
proc trace_chain {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set registers {}
  while {1} {
    lassign [register_behind $net] kind driver
    if {$kind eq "port"} {
      return [list $driver [lreverse $registers]]
    }
    if {$kind ne "register" || ![is_scan_register [$driver getMaster]]} {
      return {}
    }
    if {[llength $registers] > 200000} {
      return {}
    }
    lappend registers $driver
    set net [[$driver findITerm SI] getNet]
  }
}
