# ==============================================================================
# eco_incremental.tcl: detailed routing of an ECO's changed nets among the old
# wires
# ==============================================================================
#
# Sourced by the ECO scripts once the changed nets have lost their wires and
# every net has fresh guides. Reads ::moved_insts, the names of new and moved
# cells, and ECO_NEIGHBOUR_UM.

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
    set inst [$block findInst $name]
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

puts "eco: [eco_neighbour_nets $::env(ECO_NEIGHBOUR_UM)] neighbouring nets to route again"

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
  foreach {match pin} $pins {
    set pin [string map {\\ {}} $pin]
    dict set cells [string range $pin 0 [expr {[string last / $pin] - 1}]] 1
  }
  if {$try > 3 || [dict size $cells] == 0} {
    error "eco: detailed routing stopped on try $try ($message), no pin to free"
  }
  puts "eco: detailed routing stopped on try $try ($message) at [dict keys $cells],\
    [eco_neighbour_nets $retry_reach [dict keys $cells]] nets around them to route again"
}
puts "eco: detailed routing done on try $try"
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

