source [file join [file dirname [info script]] gate_models.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set results [setting RESULTS_DIR $project/build/flow/results/asap7/molalla_pru/base]
set odb [file normalize [setting ODB $results/6_final.odb]]
set netlist [file normalize [setting NETLIST $results/6_final.v]]
set spef [setting SPEF $results/6_final.spef]
if {$spef ne "placement"} {
  set spef [file normalize $spef]
}
set folder [file normalize [setting REPORT_DIR $project/build/checks/idle_power]]
# the revision's own bench: revisions C and D read ID and the saturation counts, which revision A's
# bench does not expect (BENCH, the patched copy's bench for them)
set bench [file normalize [setting BENCH $project/tb/molalla_pru_tb.sv]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM

# the specification's idle limit, and the least share of pins that the simulation must annotate
set ratio_limit 0.15
set annotation_floor 0.95

set lines {}
set failures 0
proc note {line} {
  lappend ::lines $line
  puts $line
}

proc target {name passed figure} {
  note [format "%s  %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  note [expr {$::failures ? "FAIL" : "PASS"}]
  set report [open $::folder/idle_power.rpt w]
  puts $report [join $::lines \n]
  close $report
  exit [expr {$::failures ? 1 : 0}]
}

proc elapsed {start} {
  return [expr {[clock seconds] - $start}]
}

proc figure {log name} {
  if {![regexp -line "^FIGURE $name (\\S+)" $log -> value]} {
    error "the workload run printed no FIGURE $name"
  }
  return $value
}

# the workload run on the netlist, dumped from the sustained window on and cut to the two windows
if {[catch {
  file mkdir $folder
  foreach file [list $odb $netlist] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {$spef ne "placement" && ![file readable $spef]} {
    error "cannot read $spef"
  }
  note "idle power of $netlist"
  note "database $odb"
  note "bench $bench"
  read_db $odb
  set block [ord::get_db_block]
  set models [gate::models $block $folder]

  # Verilator leaves names with a leading underscore out of a dump, and its switch that keeps them
  # also dumps every internal net of the cell models, which triples the dump. The simulation copy
  # of the netlist calls such cells sim_NAME instead, and the cut gives them their names back.
  set file [open $netlist r]
  set text [read $file]
  close $file
  if {[regexp -line {^\s+\w+\s+sim_} $text]} {
    error "$netlist already has cells named sim_*"
  }
  regsub -all -line {^(\s+\w+\s+)(_\w*\s+\()} $text {\1sim\2} text
  set file [open $folder/netlist.v w]
  puts -nonewline $file $text
  close $file
  unset text

  # the C++ is built unoptimized, which saves more build time than the run loses
  set started [clock seconds]
  file delete -force $folder/obj
  exec verilator --binary --timing --trace -j 4 --top-module idle_power_top --Mdir $folder/obj \
    -o idle_power_top --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $project/scripts/idle_power.sv $bench $folder/netlist.v {*}$models >& $folder/build.log
  set build_time [elapsed $started]

  set started [clock seconds]
  set dump $folder/workload.vcd
  cd $project
  # a failing bench still gives its windows, and the verdict below counts it
  catch {exec $folder/obj/idle_power_top +test=workload +period_ns=1.0 +power_vcd=$dump >& $folder/simulation.log}
  set simulation_time [elapsed $started]
  set file [open $folder/simulation.log r]
  set log [read $file]
  close $file
  set bench_passed [regexp -line {^BENCH PASS} $log]
  foreach name {busy_start_ns busy_end_ns idle_start_ns idle_end_ns} {
    set $name [figure $log $name]
  }
  if {![file exists $dump]} {
    error "the workload run wrote no dump, see $folder/simulation.log"
  }
  set dump_size [file size $dump]

  set started [clock seconds]
  if {[catch {exec python3 $project/scripts/idle_power.py --prefix sim $dump idle_power_top.bench.dut \
      $busy_start_ns:$busy_end_ns:$folder/busy.vcd $idle_start_ns:$idle_end_ns:$folder/idle.vcd >& $folder/cut.log}]} {
    set file [open $folder/cut.log r]
    set cut [string trim [read $file]]
    close $file
    error "the dump could not be cut: $cut"
  }
  set cut_time [elapsed $started]
  file delete $dump
} message]} {
  target "idle power" 0 "could not run: $message"
  finish
}

note [format "netlist simulation built in %d s, workload run in %d s, dump of %.0f MB cut in %d s" \
  $build_time $simulation_time [expr {$dump_size / 1e6}] $cut_time]
target "workload run" $bench_passed [expr {$bench_passed ? "BENCH PASS on the netlist" : \
  "the bench failed on the netlist, see $folder/simulation.log"}]
note [format "sustained window %.3f to %.3f ns, %.0f cycles, %.1f MB of dump" $busy_start_ns $busy_end_ns \
  [expr {$busy_end_ns - $busy_start_ns}] [expr {[file size $folder/busy.vcd] / 1e6}]]
note [format "idle window %.3f to %.3f ns, %.0f cycles, %.1f MB of dump" $idle_start_ns $idle_end_ns \
  [expr {$idle_end_ns - $idle_start_ns}] [expr {[file size $folder/idle.vcd] / 1e6}]]

# typical corner, func mode, clocks propagated
if {[catch {
  set started [clock seconds]
  suppress_message STA 1212
  foreach flavor {L R SL} {
    foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                    SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $family $flavor TT]
    }
  }

  # the memories have a typical view only
  set memories {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict lappend memories [[$inst getMaster] getName] [$inst getName]
    }
  }
  foreach memory [dict keys $memories] {
    read_liberty $lib_dir/$memory.lib
  }

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $project/constraints/func.sdc
  set_propagated_clock [all_clocks]
  if {$spef eq "placement"} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    read_spef $spef
    set parasitics $spef
  }
  note "typical corner (TT, 0.70 V), func mode, clocks propagated, parasitics from $parasitics"

  set memory_cells {}
  foreach name [concat {*}[dict values $memories]] {
    lappend memory_cells [sta::find_instance $name]
  }
  set clock_pins {}
  foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
    dict set clock_pins [get_full_name $pin] 1
  }
  set scene [sta::cmd_scene]
  set setup_time [elapsed $started]
} message]} {
  target "idle power" 0 "could not run: $message"
  finish
}

# Each window's dump holds the same signals, so the second read replaces every activity that the
# first one set. Memory power is taken out instance by instance.
set power {}
foreach window {busy idle} {
  if {[catch {
    set started [clock seconds]
    read_vcd -scope idle_power_top/bench/dut $folder/$window.vcd
    report_activity_annotation -report_unannotated > $folder/${window}_annotation.txt
    set file [open $folder/${window}_annotation.txt r]
    set annotation [read $file]
    close $file
    if {![regexp -line {^vcd\s+(\d+)} $annotation -> annotated]} {
      set annotated 0
    }
    if {![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
      set unannotated 0
    }
    set pins [expr {$annotated + $unannotated}]
    set clock_missed 0
    foreach line [split $annotation "\n"] {
      if {[dict exists $clock_pins [string trim $line]]} {
        incr clock_missed
      }
    }
    set clock_count [dict size $clock_pins]

    lassign [sta::design_power $scene] internal switching leakage total
    set memory_total 0.0
    foreach cell $memory_cells {
      set memory_total [expr {$memory_total + [lindex [sta::instance_power $cell $scene] 3]}]
    }
    dict set power $window [expr {$total - $memory_total}]
    dict set power ${window}_memories $memory_total
    dict set power ${window}_time [elapsed $started]
  } message]} {
    target "idle power" 0 "could not run on the $window window: $message"
    finish
  }

  set share [expr {$pins ? double($annotated) / $pins : 0.0}]
  set clock_share [expr {$clock_count ? double($clock_count - $clock_missed) / $clock_count : 0.0}]
  target "$window activity" [expr {$share >= $annotation_floor && $clock_share >= $annotation_floor}] \
    [format "%.1f%% of %d pins annotated, %.1f%% of %d clock pins" \
      [expr {100 * $share}] $pins [expr {100 * $clock_share}] $clock_count]
}

set busy [dict get $power busy]
set idle [dict get $power idle]
note [format "sustained standard-cell power %.3f mW (memories %.3f mW left out)" \
  [expr {1e3 * $busy}] [expr {1e3 * [dict get $power busy_memories]}]]
note [format "idle standard-cell power %.3f mW (memories %.3f mW left out)" \
  [expr {1e3 * $idle}] [expr {1e3 * [dict get $power idle_memories]}]]
note [format "power set up in %d s, windows read and reported in %d and %d s" \
  $setup_time [dict get $power busy_time] [dict get $power idle_time]]
if {$busy > 0} {
  set ratio [expr {$idle / $busy}]
  target "idle ratio" [expr {$ratio <= $ratio_limit}] \
    [format "%.1f%% of the sustained figure, at most %.0f%%" [expr {100 * $ratio}] [expr {100 * $ratio_limit}]]
} else {
  target "idle ratio" 0 "the sustained figure is zero"
}
finish
