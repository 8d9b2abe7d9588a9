lassign $argv model figures group moved

# the worst port of the group on the block, whose clock-to-output arc moves by 20 ps
set stream [open $figures]
foreach line [split [string trim [read $stream]] \n] {
  if {[lindex $line 0] eq "figure" && [lindex $line 1] eq $group && [lindex $line 2] eq "setup"} {
    set port [lindex $line 4]
  }
}
close $stream
if {![info exists port]} {
  puts stderr "$figures has no setup figure of the $group group"
  exit 1
}

set stream [open $model rb]
zlib push gunzip $stream
set lines [split [read $stream] \n]
close $stream

set inside 0
set arc 0
set table ""
set changed 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set inside [expr {$name eq $port}]
    set arc 0
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set arc 0
  }
  if {$inside && [regexp {timing_type : rising_edge;} $line]} {
    set arc 1
  }
  if {$arc} {
    regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
  }
  if {$arc && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {$value + 20.0}]}]
    set line "$head[join $values ,]$tail"
    incr changed
  }
  lappend output $line
}
if {$changed != 2} {
  puts stderr "$model: found $changed delay tables of the clock-to-output arc of $port, not 2"
  exit 1
}
puts "$port: clock-to-output delay tables 20 ps later"

set stream [open $moved wb]
zlib push gzip $stream
puts -nonewline $stream [join $output \n]
close $stream
