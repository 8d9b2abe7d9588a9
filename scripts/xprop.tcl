source [file join [file dirname [info script]] gate_models.tcl]

set results [gate::setting RESULTS_DIR $gate::root/build/flow/results/asap7/molalla_pru/base]
set odb [gate::setting ODB $results/6_final.odb]
set folder [gate::setting REPORT_DIR $gate::root/build/checks/xprop]

if {[catch {
  if {![file readable $odb]} {
    error "cannot read $odb"
  }
  file mkdir $folder
  puts "four-state reset simulation on $odb"
  read_db $odb
  set block [ord::get_db_block]
  gate::write_netlist $block $folder/netlist.v
  set models [gate::models $block $folder]

  # flops still unknown at the end, listed to trace an X back to its source
  set outputs {}
  dict for {name master} [gate::masters $block] {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] ni {POWER GROUND}} {
          dict set outputs $name [$mterm getName]
        }
      }
    }
  }
  set file [open $folder/netlist.v r]
  set netlist [read $file]
  close $file
  set probe [open $folder/flop_probe.sv w]
  puts $probe "module xprop_flops;"
  puts $probe "  integer file;"
  puts $probe "  final begin"
  puts $probe "    file = \$fopen(\"$folder/unknown_flops.txt\", \"w\");"
  set flops 0
  foreach {- master name} [regexp -all -inline -line {^ (\S+) (\\\S+ |[^\s\\]\S*) +\(} $netlist] {
    if {[dict exists $outputs $master]} {
      set text [string map {\\ \\\\} [string trim $name]]
      puts $probe "    if (\$isunknown(xprop_tb.u_design.$name.[dict get $outputs $master])) \$fdisplay(file, \"$text\");"
      incr flops
    }
  }
  puts $probe "    \$fclose(file);"
  puts $probe "  end"
  puts $probe "endmodule"
  close $probe

  set started [clock seconds]
  gate::run $folder/build.log iverilog -g2012 -o $folder/xprop.vvp -s xprop_tb -s xprop_flops \
    $gate::root/scripts/xprop_tb.sv $folder/flop_probe.sv $folder/netlist.v {*}$models
  set built [clock seconds]
  gate::run $folder/simulation.log vvp -n $folder/xprop.vvp
  set finished [clock seconds]

  set file [open $folder/simulation.log r]
  set log [read $file]
  close $file
  if {![regexp -line {^xprop finished at} $log]} {
    error "the simulation stopped early, see $folder/simulation.log"
  }
} message]} {
  puts "FAIL  four-state reset simulation could not run: $message"
  exit 1
}

set failures 0
foreach line [split $log "\n"] {
  if {[regexp {^(PASS|FAIL)  } $line -> verdict]} {
    puts $line
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}
set file [open $folder/unknown_flops.txt r]
set units {}
foreach name [split [string trim [read $file]] "\n"] {
  dict incr units [lindex [split [string trimleft $name \\] {/.}] 0]
}
close $file
set counts [lmap {unit count} $units {string cat "$unit $count"}]
puts "unknown flops after reset: [tcl::mathop::+ 0 {*}[dict values $units]] of $flops, [join $counts {, }]"
puts [format "four-state reset simulation: %d failures, built in %d s, simulated in %d s" \
  $failures [expr {$built - $started}] [expr {$finished - $built}]]
if {$failures > 0} {
  exit 1
}
