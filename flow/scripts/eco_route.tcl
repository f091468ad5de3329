# ==============================================================================
# eco_route.tcl: detailed route, antennas and fill after an ECO
# ==============================================================================

# Standalone, the stage starts from the ECO's placed database with its guides
if {![info exists ::eco_placed]} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_eco_placed.odb
  set ::clock_tree_built 1
  read_sdc $::env(FECD_SDC)
}

if {![source $::env(FECD_SCRIPTS)/eco_reroute.tcl]} {
  error "eco: eco_route.tcl routes every net again and needs ECO_REROUTE_ALL = 1"
}

# Pin access of every cell before the hours of detailed routing
source_step_tcl PRE DETAIL_ROUTE
if {[catch {pin_access} message]} {
  error "eco: pin access fails ahead of detailed routing ($message)"
}
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1]
detailed_route {*}$route_args

# Antennas
for {set round 1} {$round <= 3 && [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]} {
  error "eco: antenna violations remain after three repairs"
}

# Fill and write
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
