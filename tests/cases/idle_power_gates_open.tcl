# Copy of the netlist with the enables of the sample-path clock gates tied high, so that the precoder
# and both stream pipelines stay clocked while muted and the idle figure rises. Held open alone, the
# precoder's gate left the idle figure just inside the limit.
set source $::env(NETLIST)
set copy $::env(BROKEN_NETLIST)

set file [open $source r]
set netlist [read $file]
close $file

foreach name {g_precoder g_stream0 g_stream1} {
  set gate [format {(ICGx\w+\s+\\%s\.u_icg\s+\([^;]*?\.ENA\()([^()]*)(\))} $name]
  if {![regexp $gate $netlist -> - enable]} {
    error "no clock gate $name.u_icg in $source"
  }
  set count [regsub -all $gate $netlist {\1 1'b1\3} netlist]
  if {$count != 1} {
    error "$count clock gates named $name.u_icg in $source"
  }
  puts "$name.u_icg ENA tied high, was [string trim $enable]"
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file $netlist
close $file
puts "wrote $copy"
