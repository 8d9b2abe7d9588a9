# usage: ODB=... PORTS="rpt_*" openroad scripts/port_pins.tcl
# One line per pin of the ports named: its layer, the centre of its shape in um and its die edge.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

set count 0
foreach bterm [lsort -dictionary -command { apply { { a b } { string compare -nocase [$a getName] [$b getName] } } } [$block getBTerms]] {
  set name [$bterm getName]
  set wanted 0
  foreach pattern $::env(PORTS) {
    if { [string match $pattern $name] } {
      set wanted 1
    }
  }
  if { !$wanted } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      set edge [expr { [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" :
                       [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : "inside" }]
      puts [format "%-14s %-3s %9.3f %9.3f %s" $name [[$box getTechLayer] getName] [expr { $x / $dbu }] [expr { $y / $dbu }] $edge]
      incr count
    }
  }
}
if { $count == 0 } {
  error "no pin matches $::env(PORTS)"
}
