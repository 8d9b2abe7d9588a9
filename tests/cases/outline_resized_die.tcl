read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]

# die 5.4 um wider to the east, with the core left in place
set step [expr {round(5.4 * [$block getDbUnitsPerMicron])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]]
puts [format "die now %.3f x %.3f um" [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]]
write_db $::env(RESIZED_ODB)
