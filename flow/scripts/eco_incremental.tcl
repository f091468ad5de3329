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
# in the same row within the given distance of a new or moved cell are routed
# again too, and twice that distance on a second try.
proc eco_neighbour_nets {distance} {
  set block [ord::get_db_block]
  set reach [expr {round($distance * [$block getDbUnitsPerMicron])}]
  set bin 5000
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set nets {}
  foreach name $::moved_insts {
    set box [[$block findInst $name] getBBox]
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
if {[catch {detailed_route {*}$route_args} message]} {
  puts "eco: detailed routing stopped ($message), [eco_neighbour_nets [expr {2 * $::env(ECO_NEIGHBOUR_UM)}]] more nets to route again"
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

