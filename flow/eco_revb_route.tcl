source [file join [file dirname [info script]] eco_load.tcl]

# A detailed route in a session of its own routes every net again from its guide and treats wires
# already in the database as obstacles, so every signal wire is taken out first. The guides of the
# report nets and of the repair come from the ECO's incremental global route, the others stay.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

# detailed route with the flow's settings
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$route_args
step_done route

# antennas, as the flow repairs them
set rounds 0
while { [check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "the ECO leaves unrouted nets"
}
step_done antennas

# The whole route changes every wire, clock wires too, so the repair on the routed extraction runs
# here as in revision A's route stage, with the clock network held (flow/route_repair.tcl).
source [file join [file dirname [info script]] route_repair.tcl]
step_done route_repair

# fill and supply pins
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
