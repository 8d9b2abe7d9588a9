proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set side [setting MODEL_CHECK_SIDE block]
set corner [setting TIMING_CORNER slow]
set revision [setting SAMPLE_BUDGET_REVISION A]
set results [setting RESULTS_DIR $project/build/flow/results/asap7/molalla_pru/base]
set views [setting VIEWS_DIR $project/handoff/rev$revision]
set model [setting MODEL $views/molalla_pru_$corner.lib.gz]
set report_dir [setting REPORT_DIR $project/build/checks/model_check/rev$revision]
set block_table [setting BLOCK_TABLE $report_dir/block_$corner.txt]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7

# Largest difference in a group's worst slack, in ps: the revision's largest output wire resistance
# times the port load, from its own SPEF (make model_check).
set tolerance [setting MODEL_TOLERANCE ""]
if {![string is double -strict $tolerance]} {
  puts "FAIL  model check  no tolerance given (MODEL_TOLERANCE)"
  exit 1
}

# The reset pins are bounded by set_max_delay -ignore_clock_latency, which the model's check arcs
# cannot carry, since they include the capture clock's latency. Their figures are reported apart.
set groups {
  {sample input} input {mod_*}
  {sample output} output {dac_*}
  {report input} input {rpt_valid rpt_data*}
  {report output} output {rpt_ready}
  {register input} input {reg_req reg_write reg_addr* reg_wdata*}
  {register output} output {reg_ack reg_rdata*}
  {reset input} input {core_rst_n rpt_rst_n reg_rst_n}
}

# The model's clock-to-output arcs carry the late arrival only (write_timing_model writes one table
# for each arc), so a hold check at an output that reads the model is optimistic by the difference
# between the block's late and early arrival. The integration note states that correction for each
# output group and corner (MODEL_HOLD_CORRECTIONS, a CSV of group, corner and ps); the check below
# requires the model's hold slack less the stated correction to lie at or under the block's hold slack
# at the early arrival, and within the tolerance of it.
set corrections_file [setting MODEL_HOLD_CORRECTIONS $project/handoff/model_hold_corrections.csv]

set lines {}
set failures 0
proc target {name passed figure} {
  lappend ::lines [format "%s  %s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  file mkdir $::report_dir
  set report [open $::report_dir/${::side}_$::corner.rpt w]
  puts $report [join $::lines \n]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

proc read_text {path} {
  set stream [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  return $text
}

# Worst setup and hold slack of each group in ps, with its port. On the block, late hold is the
# hold slack of an output taken at its late arrival, which is what the model's arc carries.
proc group_figures {} {
  set figures {}
  foreach {name direction patterns} $::groups {
    set ports [get_ports -quiet $patterns]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      if {[llength $ports]} {
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
          set slack [get_property $path slack]
          set port [get_full_name [get_property $path [expr {$direction eq "input" ? "startpoint" : "endpoint"}]]]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack $port]
          }
        }
      }
      if {$worst ne ""} {
        dict set figures [list $name $check] $worst
      }
    }
    if {$direction eq "output" && $::side eq "block"} {
      set worst ""
      foreach port $ports {
        if {![llength [find_timing_paths -to $port -path_delay min]]} {
          continue
        }
        set pin [sta::get_port_pin $port]
        foreach edge {rise fall} {
          set slack [expr {[get_property $pin slack_min_$edge] + [get_property $pin arrival_max_$edge]
                           - [get_property $pin arrival_min_$edge]}]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name $port]]
          }
        }
      }
      if {$worst ne ""} {
        dict set figures [list $name {late hold}] $worst
      }
    }
  }
  return $figures
}

if {![dict exists {slow SS fast FF typical TT} $corner]} {
  target "model check $corner" 0 "could not run: TIMING_CORNER is $corner, not slow, fast or typical"
  finish
}
set flavor [dict get {slow SS fast FF typical TT} $corner]

if {$side eq "block"} {
  # the block as the views were written from it: the same Liberty files, the hand-off SPEF
  if {[catch {
    foreach file [list $results/6_final.odb $views/molalla_pru.spef.gz] {
      if {![file readable $file]} {
        error "cannot read $file"
      }
    }
    suppress_message STA 1212
    foreach vt {LVT RVT SLVT} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavor}_*.lib*] {
        read_liberty $file
      }
    }
    foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
      read_liberty $platform/lib/NLDM/$macro.lib
    }
    read_db $results/6_final.odb
    read_spef $views/molalla_pru.spef.gz

    # The block is timed without port drivers, as the views were written, and without derates,
    # which write_timing_model sets aside.
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    set ::env(SAMPLE_BUDGET_REVISION) $revision
    set ::env(VIEW_MODEL) 1
    read_sdc $project/constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_timing_derate
    set figures [group_figures]

    # The port budgets count from the mean clock arrival, and the SDC from the register nearest
    # it, with its late arrival for a maximum delay and its early arrival for a minimum delay.
    set means {}
    foreach clock {core_clk rpt_clk reg_clk} {
      dict set means $clock [mean_clock_arrival $clock]
    }
    set references {}
    foreach key [array names ::clock_arrival::chosen] {
      regexp {^([^,]+),(.*)$} $key -> clock pin
      lappend references [list $clock $pin [get_property [get_pins $pin] arrival_max_rise] \
        [get_property [get_pins $pin] arrival_min_rise]]
    }
    set ports [lmap port [get_ports *] {get_full_name $port}]
  } message]} {
    target "model check $corner" 0 "could not run on the block: $message"
    finish
  }

  file mkdir [file dirname $block_table]
  set table [open $block_table w]
  puts $table [list ports {*}[lsort $ports]]
  foreach reference $references {
    puts $table [list reference {*}$reference]
  }
  dict for {key figure} $figures {
    puts $table [list figure {*}$key {*}$figure]
  }
  close $table

  lappend lines "block at the $corner corner, func mode without derates and port drivers, revision $revision, hand-off SPEF"
  dict for {key figure} $figures {
    lappend lines [format "%-16s %-10s %+9.1f ps  %s" {*}$key {*}$figure]
  }
  foreach reference [lsort -index 0 $references] {
    lassign $reference clock pin late early
    lappend lines [format "%-8s mean arrival %.1f ps, reference %s late %.1f ps, early %.1f ps" $clock \
      [dict get $means $clock] $pin $late $early]
  }
  puts [join $lines \n]
  exit 0
}

# The model in a wrapper whose ports carry the same names, timed in the boundary commands of the
# hand-off SDC of the corner. The wrapper has no registers, so a port delay that the SDC counts from
# a reference register is counted from the clock arrival of the block's own reference instead.
if {[catch {
  foreach file [list $model $views/molalla_pru.lef.gz $views/molalla_pru_func_$corner.sdc.gz $block_table $corrections_file] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set block_ports {}
  set references {}
  set block_figures {}
  set stream [open $block_table]
  foreach line [split [string trim [read $stream]] \n] {
    switch [lindex $line 0] {
      ports { set block_ports [lrange $line 1 end] }
      reference { dict set references [lindex $line 1] [dict create max [lindex $line 3] min [lindex $line 4]] }
      figure { dict set block_figures [lrange $line 1 2] [lrange $line 3 end] }
      default { error "unparsed line in $block_table: $line" }
    }
  }
  close $stream

  set corrections {}
  set stream [open $corrections_file]
  foreach line [split [string trim [read $stream]] \n] {
    if {[string match #* $line] || $line eq "group,corner,ps"} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
      error "unparsed line in $corrections_file: $line"
    }
    dict set corrections [lrange $fields 0 1] [lindex $fields 2]
  }
  close $stream

  read_liberty $model
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  file mkdir $report_dir
  set lef_copy $report_dir/molalla_pru.lef
  set stream [open $lef_copy w]
  puts -nonewline $stream [read_text $views/molalla_pru.lef.gz]
  close $stream
  read_lef $lef_copy

  # wrapper netlist from the model's own ports
  set ports {}
  set buses {}
  set model_ports {}
  foreach pin [get_lib_pins */molalla_pru/*] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
      lappend model_ports $name
    } else {
      dict set ports $name [get_property $pin direction]
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $buses $name]} {
      lappend model_ports $name
    }
  }
  if {![dict size $ports]} {
    error "$model has no cell molalla_pru with ports"
  }
  set declarations {}
  dict for {name direction} $ports {
    if {[dict exists $buses $name]} {
      set indices [dict get $buses $name]
      lappend declarations "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
  }
  set wrapper $report_dir/wrapper.v
  set stream [open $wrapper w]
  puts $stream "module molalla_pru_wrapper ([join [dict keys $ports] {, }]);"
  puts $stream [join $declarations \n]
  puts $stream "  molalla_pru u_block ([join [lmap name [dict keys $ports] {string cat .$name ($name)}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design molalla_pru_wrapper

  # Derates and port drivers are left out, since the model's arcs carry neither, and so is every
  # command on the block's own pins, which the wrapper does not have.
  set commands {}
  foreach line [split [read_text $views/molalla_pru_func_$corner.sdc.gz] \n] {
    if {[info exists open_command]} {
      append open_command " " [string trim $line " \\"]
    } elseif {[regexp {^\s*(#|$)} $line]} {
      continue
    } else {
      set open_command [string trim $line " \\"]
    }
    if {![string match {*\\} $line]} {
      lappend commands $open_command
      unset open_command
    }
  }
  set kept {}
  set dropped 0
  foreach command $commands {
    set verb [lindex [split $command] 0]
    set reference ""
    regexp {\-reference_pin \[get_pins \{([^\}]*)\}\] } $command -> reference
    set internal [regexp {get_(pins|cells|nets|lib_cells)} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $command {}]]
    switch -- $verb {
      current_design -
      set_driving_cell -
      set_timing_derate {
        incr dropped
      }
      create_clock -
      set_clock_uncertainty -
      set_propagated_clock -
      set_load -
      set_case_analysis -
      set_max_delay -
      set_min_delay -
      set_false_path -
      set_multicycle_path {
        if {$internal} {
          incr dropped
        } else {
          lappend kept $command
        }
      }
      set_input_delay -
      set_output_delay {
        if {$internal} {
          error "port delay on an internal object: $command"
        }
        if {$reference ne ""} {
          if {![regexp {^(\S+) (\S+) (.*) -(max|min) (.*)$} [regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $command {}] \
                -> verb value head delay rest] || ![regexp {\-clock \[get_clocks \{(\S+)\}\]} $head -> clock]} {
            error "port delay without -clock and -max or -min: $command"
          }
          if {![dict exists $references $clock]} {
            error "no reference register of $clock on the block"
          }
          set arrival [dict get $references $clock $delay]
          set value [expr {$verb eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
          set command "$verb $value $head -$delay $rest"
        }
        lappend kept $command
      }
      default {
        error "unparsed command in the hand-off SDC: $command"
      }
    }
  }
  set constraints $report_dir/wrapper_$corner.sdc
  set stream [open $constraints w]
  puts $stream [join $kept \n]
  close $stream
  read_sdc $constraints
  set model_figures [group_figures]
} message]} {
  target "model check $corner" 0 "could not run on the model: $message"
  finish
}

lappend lines "model $model in a wrapper at the $corner corner, [llength $kept] commands of the hand-off SDC, $dropped left out"

set missing [lmap port $block_ports {if {$port in $model_ports} continue; set port}]
set extra [lmap port $model_ports {if {$port in $block_ports} continue; set port}]
set figure "[llength $model_ports] on the model, [llength $block_ports] on the block"
if {[llength $missing] || [llength $extra]} {
  append figure ", missing on the model [lrange $missing 0 4], extra [lrange $extra 0 4]"
}
target "ports, $corner" [expr {![llength $missing] && ![llength $extra]}] $figure

foreach {name direction patterns} $groups {
  foreach check {setup hold} {
    set key [list $name $check]
    set label "$name $check, $corner"
    # the model's clock-to-output arcs hold the late arrival only
    set block_key [expr {$direction eq "output" && $check eq "hold" ? [list $name {late hold}] : $key}]
    set on_block [dict exists $block_figures $block_key]
    set on_model [dict exists $model_figures $key]
    if {$name eq "reset input" && !$on_block && !$on_model} {
      lappend lines "      $label  no timed path on either side"
      continue
    }
    if {!$on_block && !$on_model} {
      target $label 0 "no timed path on either side"
      continue
    }
    if {$on_block != $on_model} {
      target $label 0 [format "a figure on the %s only" [expr {$on_block ? "block" : "model"}]]
      continue
    }
    lassign [dict get $block_figures $block_key] block_slack block_port
    lassign [dict get $model_figures $key] model_slack model_port
    set difference [expr {$model_slack - $block_slack}]
    set figure [format "block %+.1f ps (%s), model %+.1f ps (%s), difference %+.1f ps" \
      $block_slack $block_port $model_slack $model_port $difference]
    if {$block_key ne $key} {
      append figure [format ", block at the early arrival %+.1f ps" [lindex [dict get $block_figures $key] 0]]
    }
    if {$name eq "reset input"} {
      lappend lines "      $label  $figure, not compared"
    } else {
      target $label [expr {abs($difference) <= $tolerance}] "$figure (at most [format %.1f $tolerance])"
    }
    if {$block_key ne $key} {
      set label "$name hold-side correction, $corner"
      set early [lindex [dict get $block_figures $key] 0]
      if {![dict exists $corrections [list $name $corner]]} {
        target $label 0 "no correction stated for $name at $corner in $corrections_file"
        continue
      }
      set stated [dict get $corrections [list $name $corner]]
      set corrected [expr {$model_slack - $stated}]
      set spare [expr {$early - $corrected}]
      target $label [expr {$spare >= -0.05 && $spare <= $tolerance}] [format \
        "model %+.1f ps less the stated %.1f ps = %+.1f ps, block at the early arrival %+.1f ps, %.1f ps to spare (0 to %.1f)" \
        $model_slack $stated $corrected $early $spare $tolerance]
    }
  }
}
finish
