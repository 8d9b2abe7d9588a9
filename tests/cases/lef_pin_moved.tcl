lassign $argv lef pin moved

set stream [open $lef rb]
zlib push gunzip $stream
set lines [split [read $stream] \n]
close $stream

# the pin's first rectangle, 0.144 um up
set inside 0
set found 0
set output {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(\S+)\s*$} $line -> name]} {
    set inside [expr {$name eq $pin}]
  }
  if {$inside && !$found && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
    set line [format "%s%s %.4f %s %.4f%s" $head $x1 [expr {$y1 + 0.144}] $x2 [expr {$y2 + 0.144}] $tail]
    set found 1
  }
  lappend output $line
}
if {!$found} {
  puts stderr "$lef has no rectangle of pin $pin"
  exit 1
}

set stream [open $moved wb]
zlib push gzip $stream
puts -nonewline $stream [join $output \n]
close $stream
