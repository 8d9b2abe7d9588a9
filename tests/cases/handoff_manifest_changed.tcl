lassign $argv manifest revision changed

set input [open $manifest]
set lines [split [string trimright [read $input] \n] \n]
close $input

# flip the last digit of the netlist's checksums
set target "$revision/molalla_pru.v.gz"
set found 0
set output [open $changed w]
foreach line $lines {
  set fields [split $line ,]
  if { [lindex $fields 0] eq $target } {
    set sha [lindex $fields 2]
    scan [string index $sha end] %x last
    set sha [string replace $sha end end [format %x [expr { $last ^ 1 }]]]
    set fields [lreplace $fields 2 2 $sha]
    set fields [lreplace $fields 4 4 $sha]
    set found 1
  }
  puts $output [join $fields ,]
}
close $output

if { !$found } {
  puts stderr "$manifest has no row for $target"
  exit 1
}
