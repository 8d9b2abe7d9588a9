# Incremental detailed route of a functional ECO (revisions C and D), after flow/eco_apply.tcl: the
# nets that the ECO touched lost their wires there and have new guides; every other net keeps its
# wires. With wires in the database the detailed router starts in its incremental mode, in which the
# first iterations route only nets without wires and take the others as they are; later iterations
# repair violations where they are found, near the change.
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]

# Pins that an earlier round's router found without an access point (DRT-1231, ECO_ACCESS_PINS, one
# pin a line as the message names it). The router takes access points only for the pins of the nets
# it routes from scratch, and stops when a repair iteration rips up a kept net through such a pin,
# so those nets lose their wires too and are routed from their guides.
set access_nets 0
if { [info exists ::env(ECO_ACCESS_PINS)] && [file readable $::env(ECO_ACCESS_PINS)] } {
  set file [open $::env(ECO_ACCESS_PINS)]
  set pins [split [string trim [read $file]] \n]
  close $file
  foreach pin $pins {
    if { $pin eq "" } {
      continue
    }
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $cut - 1 }]]]
    if { $inst eq "NULL" } {
      error "ECO_ACCESS_PINS names $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr { $cut + 1 }] end]]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      error "ECO_ACCESS_PINS names $pin, which is not a connected pin"
    }
    set net [$iterm getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr access_nets
      puts "wires taken out for a pin without access point: $pin, net [$net getName]"
    }
  }
}
puts "nets taken out for pins without access point: $access_nets"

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

# A pin_access of every pin ahead of the route did not help: the router takes its own access points
# in its own run and stopped on DRT-1231 at the same pin with it (run e1), so it is not run.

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

# the repair on the routed extraction, as the route stage and the full ECO route run it, with the
# clock network held (flow/route_repair.tcl); it routes the nets it touches in this session
source [file join [file dirname [info script]] route_repair.tcl]
step_done route_repair

log_cmd filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
step_done write
