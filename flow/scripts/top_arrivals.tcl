# ==============================================================================
# top_arrivals.tcl: clock arrivals of the top's branches and slices
# ==============================================================================

source $::env(FECD_SCRIPTS)/geometry.tcl
source $::env(FECD_SCRIPTS)/scan_util.tcl

# ------------------------------------------------------------------------------
# Slice insertion delay
# ------------------------------------------------------------------------------

# The slice's views give the earliest and latest clock arrival inside the
# slice as min_ and max_clock_tree_path on its clk pin. Their midpoint stands
# for the mean, from which the slice's port budgets count.
proc slice_insertion {corner} {
  set file [lsearch -inline [set ::env([string toupper $corner]_LIB_FILES)] *fecd_slice*]
  set channel [open $file]
  set text [read $channel]
  close $channel
  regexp {time_unit\s*:\s*"1(\w+)"} $text -> unit
  set scale [dict get {ps 1.0 ns 1000.0} $unit]
  set rise {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $kind]
    if {![regexp $pattern $text -> value]} {
      error "top_arrivals: $file gives no ${kind}_clock_tree_path"
    }
    lappend rise [expr {$value * $scale}]
  }
  return [expr {([lindex $rise 0] + [lindex $rise 1]) / 2.0}]
}

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising arrival of clk at a pin, midway between early and late, in ps for
# each corner
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend found $corner [$path arrival]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $found {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0 * 1e12}
  }]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {inst port} {
  return [[dict get $::top_instances $inst] find_pin $port]
}

# Registers reached from the heads of a branch through its tree
proc branch_registers {heads} {
  set registers {}
  set pending [lmap head $heads {[$head findITerm Y] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_register [$inst getMaster]]} {
        lappend registers $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $registers
}

# Registers, clock gates and SRAMs clocked from the heads of a branch
proc branch_sinks {heads} {
  set sinks {}
  set pending [lmap head $heads {[$head findITerm Y] getNet}]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_register $master] || [$master isBlock]} {
        lappend sinks $inst
        continue
      }
      if {[string match ICG* [$master getName]]} {
        lappend sinks $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# A register branch starts at a tap and at the copies of it that the builder
# made, a slice branch at the driver of the slice pin
set ::top_instances {}
foreach cell [get_cells *] {
  dict set ::top_instances [sta::sta_to_db_inst $cell] $cell
}

set ::top_branches {}
set ::top_slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(?:clone_\d+_)?clktap_(\w+)$} [$inst getName] -> region]} {
    dict lappend ::top_branches $region $inst
  }
  if {[[$inst getMaster] getName] eq "fecd_slice"} {
    set net [[$inst findITerm clk] getNet]
    set driver [lindex [lmap iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {$iterm getInst} else continue
    }] 0]
    dict set ::top_slices slice[name_index $inst g_lane] [list $inst $driver]
  }
}

set ::top_register_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} {
    dict set ::top_register_pins $inst $pin
  }
}

set ::top_insertion {}
foreach corner $::env(CORNERS) {
  dict set ::top_insertion $corner [slice_insertion $corner]
}

# Mean, earliest and latest clock arrival of every branch at every corner, a
# slice's counted at its registers
# An empty parasitics argument keeps the parasitics already loaded.
proc measure_branches {parasitics} {
  if {$parasitics ne ""} {
    estimate_parasitics $parasitics
  }
  sta::worst_slack_cmd max
  set found {}
  dict for {region heads} $::top_branches {
    set times {}
    foreach inst [branch_registers $heads] {
      dict for {corner time} [clock_arrival [dict get $::top_register_pins $inst]] {
        dict lappend times $corner $time
      }
    }
    dict set found $region [dict map {corner values} $times {
      list [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
    }]
  }
  dict for {name entry} $::top_slices {
    set arrival [clock_arrival [sta_pin [lindex $entry 0] clk]]
    dict set found $name [dict map {corner time} $arrival {
      set time [expr {$time + [dict get $::top_insertion $corner]}]
      list $time $time $time
    }]
  }
  return $found
}

proc report_branches {parasitics} {
  set corners $::env(CORNERS)
  puts "top_arrivals: clock arrivals in ps, slices at their registers"
  puts [format "  %-10s %s" branch [join [lmap corner $corners {format "%24s" "$corner mean (min, max)"}] ""]]
  dict for {name arrivals} [measure_branches $parasitics] {
    puts [format "  %-10s %s" $name [join [lmap corner $corners {
      format "%10.1f (%5.1f, %5.1f)" {*}[dict get $arrivals $corner]
    }] ""]]
  }
  foreach corner $corners {
    set times {}
    dict for {inst pin} $::top_register_pins {
      set arrival [clock_arrival $pin]
      if {[dict exists $arrival $corner]} {
        lappend times [dict get $arrival $corner]
      }
    }
    puts [format "top_arrivals: %s registers %.1f to %.1f ps, mean %.1f, slice insertion %.1f ps" $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] \
      [dict get $::top_insertion $corner]]
  }
}
