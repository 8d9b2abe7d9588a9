# Probe of the repair on the routed extraction (flow/route_repair.tcl) on a database saved after a
# first detailed route (the route stage writes it as route_repair_in.odb), with the second detailed
# route left out: it prints the repair's lines, then every cell of the loaded database that moved or
# changed its master. Its timing after the repair reads the nets that lost their wires without
# parasitics, so it is not the route stage's figure. make route_repair_probe (ECO_INPUT_ODB,
# ROUTE_REPAIR_KEEP_PLACE); it writes into its own flow variant's folders only.
source [file join [file dirname [info script]] eco_load.tcl]
rename detailed_route route_repair_probe_detailed_route
proc detailed_route { args } {
  puts "probe: detailed_route left out"
}
set probe_block [ord::get_db_block]
set probe_start {}
foreach inst [$probe_block getInsts] {
  dict set probe_start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
source [file join [file dirname [info script]] route_repair.tcl]
set moved 0
set changed 0
foreach inst [$probe_block getInsts] {
  set name [$inst getName]
  if { ![dict exists $probe_start $name] } {
    continue
  }
  lassign [dict get $probe_start $name] master location
  if { $location ne [$inst getLocation] } {
    incr moved
    puts "probe: moved $name $location -> [$inst getLocation]"
  }
  if { $master ne [[$inst getMaster] getName] } {
    incr changed
    puts "probe: master $name $master -> [[$inst getMaster] getName]"
  }
}
puts "probe: $moved cells moved, $changed changed their master"
