# ==============================================================================
# eco_incremental.tcl: detailed routing of an ECO's changed nets among the old
# wires
# ==============================================================================
#
# Sourced by the ECO scripts once the changed nets have lost their wires and
# every net has fresh guides. Reads ::moved_insts, the names of new and moved
# cells, and ECO_NEIGHBOUR_UM.

# A cell by the name a report gives: odb keeps the backslashes before a
# bus bit's brackets in flat names, which the router's messages show and
# other reports leave out.
proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\[ \] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}

# A new cell beside an untouched pin can leave that pin without access for
# its old wire, and the router then stops (DRT-1231). The nets of every cell
# in the same row within the given distance of the named cells (by default
# the new and moved ones) are routed again too.
proc eco_neighbour_nets {distance {names {}}} {
  if {[llength $names] == 0} {
    set names $::moved_insts
  }
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set bin 5000
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set nets {}
  foreach name $names {
    set inst [eco_find_inst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets $net 1
      }
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] + 1}]
    set y1 [expr {[$box yMax] - 1}]
    for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set obox [$other getBBox]
          if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1
              || [[$other getMaster] isBlock]} {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
              dict set nets $net 1
            }
          }
        }
      }
    }
  }
  foreach net [dict keys $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

# Nets whose route guides on the lower layers (up to M3) pass within the
# given distance of the named pins. A pin whose access points lie under an
# old wire of a net that passes over it, from a cell further off, has no
# access left for its own net (DRT-1231), and freeing its row neighbours
# does not help then. Guides stand for the wires here, since odb gives Tcl
# no access to a wire's shapes.
proc eco_pin_region_nets {distance pins} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name $pins {
    set slash [string last / $name]
    set inst [eco_find_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set nets {}
  if {[llength $boxes] == 0} {
    return 0
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 3} {
        continue
      }
      set gbox [$guide getBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$gbox xMax] >= $x0 && [$gbox xMin] <= $x1 && [$gbox yMax] >= $y0 && [$gbox yMin] <= $y1} {
          dict set nets $net 1
          break
        }
      }
      if {[dict exists $nets $net]} {
        break
      }
    }
  }
  foreach net [dict keys $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  return [dict size $nets]
}

puts "eco: [eco_neighbour_nets $::env(ECO_NEIGHBOUR_UM)] neighbouring nets to route again"

# Pins that an earlier try of the same round left without access
# (ECO_FREE_PINS, glob patterns on cell/pin with the backslashes left out,
# '?' standing for a bracket or '$') have their surroundings routed again
# from the start, as the retry below would after the stop, which comes
# half an hour into routing at a top.
if {[info exists ::env(ECO_FREE_PINS)] && [llength $::env(ECO_FREE_PINS)] > 0} {
  set free_pins {}
  set free_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $::env(ECO_FREE_PINS) {
      set slash [string last / $pattern]
      if {[string match [string range $pattern 0 [expr {$slash - 1}]] $plain]} {
        lappend free_pins [$inst getName]/[string range $pattern [expr {$slash + 1}] end]
        lappend free_cells [$inst getName]
      }
    }
  }
  if {[llength $free_pins] != [llength $::env(ECO_FREE_PINS)]} {
    error "eco: ECO_FREE_PINS names [llength $::env(ECO_FREE_PINS)] pins, [llength $free_pins] found ($free_pins)"
  }
  set reach [expr {max(1.0, 2.0 * $::env(ECO_NEIGHBOUR_UM))}]
  puts "eco: pins freed ahead of routing: $free_pins,\
    [eco_neighbour_nets $reach $free_cells] nets of the cells around them and\
    [eco_pin_region_nets $reach $free_pins] nets whose guides pass within $reach um"
}

# Pin access of every cell before the hours of detailed routing
source_step_tcl PRE DETAIL_ROUTE
if {[catch {pin_access} message]} {
  error "eco: pin access fails ahead of detailed routing ($message)"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1]
# A stop on DRT-1231 names the pin. Its cell's nets and those of its row
# neighbours within twice ECO_NEIGHBOUR_UM (at least 1 um) lose their wires,
# and routing starts again, up to three more times. The router's output is
# kept in a string as well as printed, so that the pins can be read.
set retry_reach [expr {max(1.0, 2.0 * $::env(ECO_NEIGHBOUR_UM))}]
for {set try 1} {1} {incr try} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set routed_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $routed_log]
  set cells {}
  set pin_names {}
  foreach {match pin} $pins {
    lappend pin_names $pin
    dict set cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
  if {$try > 3 || [dict size $cells] == 0} {
    error "eco: detailed routing stopped on try $try ($message), no pin to free"
  }
  set freed [eco_neighbour_nets $retry_reach [dict keys $cells]]
  set passing [eco_pin_region_nets $retry_reach $pin_names]
  if {$freed + $passing == 0} {
    error "eco: detailed routing stopped on try $try ($message) at $pin_names, no wire left to free around them"
  }
  puts "eco: detailed routing stopped on try $try ($message) at $pin_names, $freed nets of the cells\
    around them and $passing nets whose guides pass within $retry_reach um to route again"
}
puts "eco: detailed routing done on try $try"
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

