# ==============================================================================
# post_cts.tcl: SRAMs hung on the register tree, port budgets, timing repair
# ==============================================================================

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin joins the nearest leaf of the tree that its own clock
# net became, found by walking down through the tree's buffers but never
# through a clock gate, so the SRAM is clocked with the registers around it.
# A slice's clock pin makes no leaf, because the slice adds its own tree.
set block [ord::get_db_block]
proc fecd_tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    set driver ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr flops
      } elseif {[string match BUF* [$master getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
    }
    if {$flops > 0 && $driver ne ""} {
      lappend leaves [concat $net [$driver getLocation]]
    }
  }
  return $leaves
}

foreach entry $::fecd_sram_clocks {
  lassign $entry inst_name net_name
  set leaves [fecd_tree_leaves [$block findNet $net_name]]
  if {[llength $leaves] == 0} {
    error "post_cts: no register leaf under $net_name for $inst_name"
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] ok px py
  set best ""
  set best_d 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set d [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $d < $best_d} {
      set best $net
      set best_d $d
    }
  }
  $iterm connect $best
  puts [format "post_cts: %s/clk from %s on %s, %.1f um from its driver" $inst_name \
    $net_name [$best getName] [expr {$best_d / double([$block getDbUnitsPerMicron])}]]
}

# ------------------------------------------------------------------------------
# Level's own clock steps
# ------------------------------------------------------------------------------

if {[info exists ::env(LEVEL_CLOCK_TCL)] && $::env(LEVEL_CLOCK_TCL) ne ""} {
  source $::env(LEVEL_CLOCK_TCL)
}
source $::env(FECD_SCRIPTS)/net_names.tcl
fecd_split_net_names $block

# ------------------------------------------------------------------------------
# Port budgets and repair
# ------------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here
set ::clock_tree_built 1
read_sdc $::env(FECD_SDC)
estimate_parasitics -placement

# The tops' scan shift paths need more hold buffers than the stock cap allows
if {[info exists ::env(FECD_REPAIR_ARGS)]} {
  repair_timing_helper {*}$::env(FECD_REPAIR_ARGS)
} else {
  repair_timing_helper
}

detailed_placement
check_placement -verbose
