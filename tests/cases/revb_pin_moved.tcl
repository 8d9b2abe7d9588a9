read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# mod_data[0] 112 M4 tracks north along the west edge, into the free stretch above the sample bus
set bterm [$block findBTerm {mod_data[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
set shift [expr { 112 * $step }]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr { $y0 + $shift }] $x1 [expr { $y1 + $shift }]
puts [format "mod_data\[0\] moved from y = %.3f to %.3f um" [expr { double($y0) / $dbu }] \
  [expr { double($y0 + $shift) / $dbu }]]
write_db $::env(BAD_ODB)
