proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set results [setting RESULTS_DIR $project/build/flow/results/asap7/molalla_pru/base]
set odb [setting ODB $results/6_final.odb]
set spef [setting SPEF $results/6_final.spef]
set sdc [setting SDC $project/constraints/func.sdc]
set corner [setting TIMING_CORNER slow]
set report_dir [setting REPORT_DIR $project/build/checks/clock_tree_report]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform/lib/NLDM

# insertion delay and skew at the registers, in ps, checked at the slow corner only
set limits {
  core_clk {insertion 400 skew 120}
  rpt_clk {insertion 250 skew 80}
  reg_clk {insertion 250 skew 80}
}

set lines {}
set failures 0
proc target {name passed figure} {
  lappend ::lines [format "%s  %-20s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  file mkdir $::report_dir
  set report [open $::report_dir/clock_tree_$::corner.rpt w]
  puts $report [join $::lines \n]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

# One corner per session: with several corners loaded, OpenSTA mixes the clock latencies of
# the corners.
if {[catch {
  if {![dict exists {slow SS fast FF typical TT} $corner]} {
    error "TIMING_CORNER is $corner, not slow, fast or typical"
  }
  set corner_tag [dict get {slow SS fast FF typical TT} $corner]
  foreach file [list $odb $sdc] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  if {$spef ne "placement" && ![file readable $spef]} {
    error "cannot read $spef"
  }
  read_db $odb

  suppress_message STA 1212
  foreach flavor {L R SL} {
    foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                    SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $family $flavor $corner_tag]
    }
  }
  # the memories have a typical view only
  set memories {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set memories [[$inst getMaster] getName] 1
    }
  }
  foreach memory [dict keys $memories] {
    read_liberty $lib_dir/$memory.lib
  }

  # sign-off's case analysis, and propagated clocks once the tree is built
  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_cmd_units -time ps

  if {$spef eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    read_spef $spef
    set parasitics $spef
  }
  foreach clock [dict keys $limits] {
    if {[llength [get_clocks -quiet $clock]] == 0} {
      error "the constraints define no clock $clock"
    }
  }
} message]} {
  target "clock tree report" 0 "could not run: $message"
  finish
}

lappend lines "clock tree at the $corner corner ($corner_tag), func mode, clocks propagated" \
  "database $odb" "parasitics $parasitics" \
  "arrival at a pin is the midpoint of its early and late arrival of the rising edge, in ps" ""

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# clock sinks by kind
set sinks {}
foreach cell [get_cells -hierarchical -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      foreach clock [clock_names $pin] {
        dict lappend sinks [list $clock memories] $pin
      }
    }
  }
}
set gate_clock_pins {}
foreach cell [get_cells -hierarchical -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_clock]} {
      dict set gate_clock_pins [sta::sta_to_db_inst $cell] $pin
      foreach clock [clock_names $pin] {
        dict lappend sinks [list $clock gates] $pin
      }
    }
  }
}
foreach clock [dict keys $limits] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [$pin instance] is_memory]} {
      dict lappend sinks [list $clock registers] $pin
    }
  }
}

# insertion delay by kind of sink
lappend lines [format "%-10s %-10s %6s %9s %9s %9s" clock sinks count min mean max]
set figures {}
foreach clock [dict keys $limits] {
  foreach kind {registers memories gates} {
    if {![dict exists $sinks [list $clock $kind]]} {
      lappend lines [format "%-10s %-10s %6d" $clock $kind 0]
      continue
    }
    set pins [dict get $sinks [list $clock $kind]]
    set arrivals [lmap pin $pins {arrival $pin}]
    set earliest [lindex [lsort -real -indices $arrivals] 0]
    set latest [lindex [lsort -real -decreasing -indices $arrivals] 0]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    dict set figures $clock $kind [dict create min [lindex $arrivals $earliest] mean $mean \
      max [lindex $arrivals $latest] earliest [lindex $pins $earliest] latest [lindex $pins $latest]]
    lappend lines [format "%-10s %-10s %6d %9.1f %9.1f %9.1f" $clock $kind [llength $pins] \
      [lindex $arrivals $earliest] $mean [lindex $arrivals $latest]]
  }
}
lappend lines ""

# limits at the slow corner, figures elsewhere
foreach clock [dict keys $limits] {
  if {![dict exists $figures $clock registers]} {
    target "$clock registers" 0 "no register is clocked by $clock"
    continue
  }
  set registers [dict get $figures $clock registers]
  set insertion [dict get $registers max]
  set skew [expr {[dict get $registers max] - [dict get $registers min]}]
  set insertion_figure [format "%.1f ps at the latest register, %s" $insertion [get_full_name [dict get $registers latest]]]
  set skew_figure [format "%.1f ps between registers, from %s to %s" $skew \
    [get_full_name [dict get $registers earliest]] [get_full_name [dict get $registers latest]]]
  if {$corner eq "slow"} {
    target "$clock insertion" [expr {$insertion <= [dict get $limits $clock insertion]}] \
      "$insertion_figure (at most [dict get $limits $clock insertion])"
    target "$clock skew" [expr {$skew <= [dict get $limits $clock skew]}] \
      "$skew_figure (at most [dict get $limits $clock skew])"
  } else {
    lappend lines [format "      %-20s %s" "$clock insertion" $insertion_figure]
    lappend lines [format "      %-20s %s" "$clock skew" $skew_figure]
  }
}
lappend lines ""

# Clock gate level. The tree is traced in the database from each sink up to its source port,
# counting buffers and inverters and collecting the gates passed, nearest first.
set repeaters {}
foreach cell [concat [get_cells -hierarchical -filter "is_buffer == 1"] [get_cells -hierarchical -filter "is_inverter == 1"]] {
  dict set repeaters [sta::sta_to_db_inst $cell] 1
}
set traced {}
proc trace {net} {
  if {[dict exists $::traced $net]} {
    return [dict get $::traced $net]
  }
  set result [list 0 {} "no source"]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list 0 {} [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::repeaters $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lassign [trace [$input getNet]] buffers gates source
          set result [list [expr {$buffers + 1}] $gates $source]
        }
      }
    } elseif {[dict exists $::gate_clock_pins $inst]} {
      set input [sta::sta_to_db_pin [dict get $::gate_clock_pins $inst]]
      lassign [trace [$input getNet]] buffers gates source
      set result [list $buffers [concat [list $inst] $gates] $source]
    } else {
      set result [list 0 {} "[$inst getName] ([[$inst getMaster] getName])"]
    }
  }
  dict set ::traced $net $result
  return $result
}

set behind {}
set untraced {}
set subtrees {}
foreach clock [dict keys $limits] {
  if {![dict exists $sinks [list $clock registers]]} {
    continue
  }
  set ports [lmap port [get_property [get_clocks $clock] sources] {get_full_name $port}]
  foreach pin [dict get $sinks [list $clock registers]] {
    lassign [trace [[sta::sta_to_db_pin $pin] getNet]] buffers gates source
    foreach gate $gates {
      dict incr behind $gate
    }
    set subtree [expr {[llength $gates] ? [[lindex $gates 0] getName] : "ungated"}]
    dict lappend subtrees [list $clock $subtree] [arrival $pin]
    if {$source ni $ports} {
      lappend untraced "[get_full_name $pin] to $source"
    }
  }
}
lappend lines [format "%-18s %-10s %-10s %8s %9s %18s" gate clock source buffers arrival "registers behind"]
dict for {inst pin} $gate_clock_pins {
  lassign [trace [[sta::sta_to_db_pin $pin] getNet]] buffers gates source
  set clock [lindex [clock_names $pin] 0]
  set count [expr {[dict exists $behind $inst] ? [dict get $behind $inst] : 0}]
  set total [expr {[dict exists $sinks [list $clock registers]] ? [llength [dict get $sinks [list $clock registers]]] : 0}]
  set line [format "%-18s %-10s %-10s %8d %9.1f %7d of %d %5.1f%%" [$inst getName] $clock $source $buffers \
    [arrival $pin] $count $total [expr {$total ? 100.0 * $count / $total : 0}]]
  if {[llength $gates] > 0} {
    append line ", behind [join [lmap gate $gates {$gate getName}] {, }]"
  }
  lappend lines $line
}
if {[llength $untraced] > 0} {
  lappend lines "[llength $untraced] registers trace through other cells, such as [join [lrange $untraced 0 2] {, }]"
}
lappend lines ""

# insertion delay of each gated subtree, by its nearest gate
lappend lines [format "%-10s %-18s %6s %9s %9s %9s" clock subtree count min mean max]
dict for {key arrivals} $subtrees {
  lassign $key clock subtree
  lappend lines [format "%-10s %-18s %6d %9.1f %9.1f %9.1f" $clock $subtree [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]]
}
lappend lines ""

# registers that a port reaches through combinational cells, forward from an input or backward
# from an output
proc port_registers {bterm direction} {
  set found {}
  set nets [list [$bterm getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {($direction eq "forward") != [$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next getNet] ne "NULL" &&
            (($direction eq "forward") ? [$next isOutputSignal] : [$next isInputSignal])} {
          lappend nets [$next getNet]
        }
      }
    }
  }
  return $found
}

# Sample port registers against the mean arrival of core_clk's registers. Sign-off allows 50 ps;
# 35 ps leaves room for the reroutes of the revision B ECO, whose tree is frozen.
set port_offset_limit 35.0
if {[dict exists $figures core_clk registers]} {
  set registers [dict get $sinks [list core_clk registers]]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {arrival $pin}]] / [llength $registers]}]
  set port_registers [dict create]
  foreach port [get_ports {mod_valid mod_data[*]}] {
    foreach inst [port_registers [[ord::get_db_block] findBTerm [get_full_name $port]] forward] {
      dict set port_registers [$inst getName] input
    }
  }
  foreach port [get_ports {dac_valid dac_data[*]}] {
    foreach inst [port_registers [[ord::get_db_block] findBTerm [get_full_name $port]] backward] {
      dict set port_registers [$inst getName] output
    }
  }
  foreach side {input output} {
    set pins {}
    dict for {name kind} $port_registers {
      if {$kind eq $side} {
        lappend pins [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"]
      }
    }
    if {![llength $pins]} {
      target "core_clk $side port registers" 0 "no register found on the sample $side ports"
      continue
    }
    set offsets [lmap pin $pins {expr {[arrival $pin] - $mean}}]
    set worst [lindex [lsort -real -decreasing -indices [lmap offset $offsets {expr {abs($offset)}}]] 0]
    target "core_clk $side port registers" [expr {abs([lindex $offsets $worst]) <= $port_offset_limit}] \
      [format "%d registers from %.1f to %.1f ps off the mean arrival %.1f ps, worst %s (at most %.0f)" \
        [llength $pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean \
        [get_full_name [lindex $pins $worst]] $port_offset_limit]
  }
} else {
  target "core_clk port registers" 0 "no register is clocked by core_clk"
}
lappend lines ""

# register clock-pin slew
foreach clock [dict keys $limits] {
  if {![dict exists $sinks [list $clock registers]]} {
    continue
  }
  set worst ""
  set largest 0.0
  foreach pin [dict get $sinks [list $clock registers]] {
    set slew [get_property $pin slew_max]
    if {$slew > $largest} {
      set largest $slew
      set worst $pin
    }
  }
  lappend lines [format "      %-20s %.1f ps at %s" "$clock register slew" $largest [get_full_name $worst]]
}

finish
