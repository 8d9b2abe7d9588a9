source [file join [file dirname [info script]] layer_rc.tcl]

# The final report's global_connect skips cells marked do-not-touch, such as the scan port buffers.
# Their supply pins are joined here with the mark lifted for the moment.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "supply pins joined on [llength $held] do-not-touch cells"
