source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

estimate_parasitics -global_routing
report_port_slack "revision A"
step_done load

# Report bus on the north edge from its west end, in revision A's order from the north-west corner,
# on every fourth M5 track. The pin shapes are those of the south edge's M5 pins.
set report [list rpt_valid rpt_ready]
for { set bit 0 } { $bit < 32 } { incr bit } {
  lappend report "rpt_data\[$bit\]"
}
lappend report rpt_clk rpt_rst_n
for { set bit 32 } { $bit < 64 } { incr bit } {
  lappend report "rpt_data\[$bit\]"
}

log_cmd global_route -start_incremental

set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$grid getGridPatternX 0] origin count step
set x [expr { $origin + ([$core xMin] - $origin + $step - 1) / $step * $step }]
foreach name $report {
  place_pin -pin_name $name -layer M5 -location [list [expr { double($x) / $dbu }] [expr { double([$die yMax]) / $dbu }]] \
    -pin_size {0.024 0.096} -force_to_die_boundary
  set x [expr { $x + 4 * $step }]
}

# The report nets lose their west-edge wiring. The incremental global router takes up a net only
# when its connections change, not when its pin moves, so each port is joined to its net again.
# Revision A's route repair leaves the clock nets do-not-touch (rpt_clk among them), which forbids
# the reconnection; the mark is lifted for it and set again.
foreach name $report {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $bterm disconnect
  $bterm connect $net
  $net setDoNotTouch $held
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_pins.rpt

estimate_parasitics -global_routing
report_port_slack "pins moved"

# The resizer refuses to work in this session after the pin edits (EST-0104, inconsistent
# parasitics state), so the repair reads this database in a session of its own.
orfs_write_db $::env(RESULTS_DIR)/5_0_pins.odb
step_done pins
