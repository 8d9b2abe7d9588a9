# Incremental detailed route of a functional ECO (revisions C and D), after flow/eco_apply.tcl: the
# nets that the ECO touched lost their wires there and have new guides; every other net keeps its
# wires. With wires in the database the detailed router starts in its incremental mode, in which the
# first iterations route only nets without wires and take the others as they are; later iterations
# repair violations where they are found, near the change.
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in { POWER GROUND } || [$net getITermCount] + [$net getBTermCount] < 2 } {
    continue
  }
  if { [$net getWire] eq "NULL" } {
    incr unrouted
  } else {
    incr routed
  }
}
puts "nets to route: $unrouted; nets kept as routed: $routed"

# Access points of every pin again, as the flow's global route stage takes them: the start's were
# taken before the ECO, and the router's own pass in a session of its own covers only the pins of
# the nets it routes, which left a pin of a rerouted scan enable net without one (DRT-1231).
set pin_access_args ""
append_env_var pin_access_args dbProcessNode -db_process_node 1
append_env_var pin_access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var pin_access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
log_cmd pin_access {*}$pin_access_args
step_done pin_access

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$route_args
step_done route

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

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
