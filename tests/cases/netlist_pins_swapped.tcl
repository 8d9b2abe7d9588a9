# Bad input of the netlist check: a copy of the netlist view with the nets on pins A and B of the
# first two-input NAND gate swapped, which the check must find on the nets alone.
lassign $argv netlist swapped

set stream [open $netlist rb]
zlib push gunzip $stream
set text [read $stream]
close $stream

if {![regexp -indices {\n (NAND2\S+) (\S+) \(\.A\(([^)]+)\),\n\s*\.B\(([^)]+)\)} $text whole master name a b]} {
  puts stderr "$netlist has no two-input NAND gate"
  exit 1
}
set net_a [string range $text {*}$a]
set net_b [string range $text {*}$b]
set text [string replace $text [lindex $b 0] [lindex $b 1] $net_a]
set text [string replace $text [lindex $a 0] [lindex $a 1] $net_b]
puts "swapped A ($net_a) and B ($net_b) of [string range $text {*}$name]"

set file [open $swapped w]
puts -nonewline $file $text
close $file
