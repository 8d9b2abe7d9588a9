proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set odb [setting ODB]
set spef [setting SPEF]
set cts_odb [setting CTS_ODB none]
set grt_odb [setting GRT_ODB none]
set corner [setting TIMING_CORNER fast]
set out_dir [setting OUT_DIR]
set corner_tag [dict get {slow SS fast FF typical TT} $corner]

# hold cells of earlier stages, by name
proc stage_cells {path} {
  set names {}
  if {$path eq "none"} {
    return $names
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $names
}
set cts_cells [stage_cells $cts_odb]
set grt_cells [stage_cells $grt_odb]

read_db $odb
suppress_message STA 1212
foreach flavor {L R SL} {
  foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                  SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $flavor $corner_tag]
  }
}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set memories [[$inst getMaster] getName] 1
  }
}
foreach memory [dict keys $memories] {
  read_liberty $platform/lib/NLDM/$memory.lib
}

set ::env(SIGNOFF_MODE) func
set ::env(SAMPLE_BUDGET_REVISION) A
set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
if {$spef eq "placement"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$spef eq "global_route"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} else {
  read_spef $spef
}
set_cmd_units -time ps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock subtree of a clock pin, traced in the database up to the first clock gate, memory buffer
# or clock port: ungated, the gate's enable name, memory or the port.
set subtree_of_net {}
proc subtree {net} {
  if {$net eq "NULL"} {
    return none
  }
  set name [$net getName]
  if {[dict exists $::subtree_of_net $name]} {
    return [dict get $::subtree_of_net $name]
  }
  set result none
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [expr {[$bterm getName] eq "core_clk" ? "ungated" : [$bterm getName]}]
    }
  }
  if {$result eq "none"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf_memory_* [$inst getName]]} {
        set result memory
      } elseif {[string match ICG* $master]} {
        regexp {(g_[a-z0-9]+)} [$inst getName] -> result
      } else {
        set result [subtree [[$inst findITerm A] getNet]]
      }
    }
  }
  dict set ::subtree_of_net $name $result
  return $result
}

proc pin_subtree {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return memory
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return [subtree [$iterm getNet]]
    }
  }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return [subtree [$iterm getNet]]
    }
  }
  return none
}

proc register_clock_pin {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  set cell [$pin instance]
  foreach candidate [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $candidate is_clock]} {
      return $candidate
    }
  }
  return ""
}

proc location {pin} {
  if {[get_property $pin is_port]} {
    set bterm [$::block findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] placed x y
    return [list $x $y]
  }
  set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_hold_cell {name} {
  return [regexp {(^|/)hold[0-9]+$} $name]
}

# every hold cell, with the worst hold path through it
file mkdir $out_dir
set table [open $out_dir/hold_cells.tsv w]
puts $table "# hold cells of $odb at $corner ($corner_tag), func mode, parasitics $spef; times in ps, distance in um"
puts $table [join {cell stage master class start end launch capture launch_leaf capture_leaf offset distance slack chain_delay chain_cells} \t]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_hold_cell $name]} {
    continue
  }
  incr count
  set stage [expr {[dict exists $cts_cells $name] ? "cts" : ([dict exists $grt_cells $name] ? "grt" : "route")}]
  set master [[$inst getMaster] getName]
  set path_end [lindex [find_timing_paths -through [get_pins $name/A] -path_delay min -group_path_count 1] 0]
  if {$path_end eq ""} {
    puts $table [join [list $name $stage $master unconstrained - - - - - - - - - - -] \t]
    continue
  }
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]
  set slack [get_property $path_end slack]

  # delay of the hold cells on the path, from the first one's input to the pin after the last
  set points [get_property $path_end points]
  set first ""
  set last ""
  set cells {}
  foreach point $points {
    set pin [get_property $point pin]
    set owner [expr {[get_property $pin is_port] ? "" : [get_name [$pin instance]]}]
    if {[is_hold_cell $owner]} {
      dict set cells $owner 1
      if {$first eq ""} {
        set first [get_property $point arrival]
      }
      set last ""
    } elseif {$first ne "" && $last eq ""} {
      set last [get_property $point arrival]
    }
  }
  set chain_delay [expr {$first eq "" || $last eq "" ? 0 : $last - $first}]

  # launch and capture clocks at their register pins, early launch against late capture
  set launch_clock [register_clock_pin $start_pin]
  set capture_clock [register_clock_pin $end_pin]
  set start_data_pin $start_pin
  if {[get_property $start_pin is_port]} {
    set launch "port"
  } else {
    set launch [pin_subtree $start_pin]
  }
  set capture [pin_subtree $end_pin]
  # Offset as the hold check sees it: the capture edge less the 8 ps uncertainty, the library hold
  # time and the reconvergence credit, against the early launch edge.
  if {$launch_clock ne "" && $capture_clock ne ""} {
    set capture_edge [expr {[$path_end data_required_time] * 1e12 - [$path_end margin] * 1e12 - 8.0}]
    set offset [format %.1f [expr {$capture_edge - [get_property $launch_clock arrival_min_rise]}]]
    set launch_leaf [get_full_name [get_nets -of_objects $launch_clock]]
    set capture_leaf [get_full_name [get_nets -of_objects $capture_clock]]
  } else {
    set offset -
    set launch_leaf -
    set capture_leaf [expr {$capture_clock eq "" ? "-" : [get_full_name [get_nets -of_objects $capture_clock]]}]
  }
  lassign [location $start_pin] x0 y0
  lassign [location $end_pin] x1 y1
  set distance [format %.1f [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]]

  # scan hop: a flop's output into the next flop's scan input
  set end_name [get_name $end_pin]
  if {$end_name eq "SI"} {
    set class scan
  } elseif {[get_property $start_pin is_port]} {
    set class input
  } elseif {[get_property $end_pin is_port]} {
    set class output
  } else {
    set class functional
  }
  puts $table [join [list $name $stage $master $class [get_full_name $start_pin] [get_full_name $end_pin] \
    $launch $capture $launch_leaf $capture_leaf $offset $distance [format %.2f $slack] [format %.2f $chain_delay] [dict size $cells]] \t]
}
close $table
if {$count == 0} {
  error "no hold cell in $odb"
}

# driver of a net through buffers, inverters and hold cells
proc source_inst {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master] && ![string match HB* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

# hold slack and class of every endpoint, for the estimate's drop per class
set table [open $out_dir/endpoints.tsv w]
puts $table "# hold slack at $corner ($corner_tag), func mode, parasitics $spef, database $odb"
set endpoints 0
foreach port [all_outputs] {
  set slack [get_property $port slack_min]
  if {$slack ne "" && $slack ne "INF" && abs($slack) < 1e6} {
    puts $table "[get_full_name $port]\t$slack\toutput"
    incr endpoints
  }
}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6 || [get_property $pin is_clock]} {
    continue
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    set class memory
  } elseif {[get_name $pin] eq "SI"} {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set source [source_inst [[$inst findITerm SI] getNet]]
    set class scan_two_leaves
    if {$source ne "NULL" && [$source findITerm CLK] ne "NULL" && \
        [[[$source findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName]} {
      set class scan_one_leaf
    } elseif {$source eq "NULL" || [$source findITerm CLK] eq "NULL"} {
      set class scan_head
    }
  } else {
    set class register
  }
  puts $table "[get_full_name $pin]\t$slack\t$class"
  incr endpoints
}
close $table
puts "hold_fix_breakdown: $count hold cells and $endpoints endpoints written to $out_dir"
