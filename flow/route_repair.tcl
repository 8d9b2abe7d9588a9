# Post-route repair in the detailed route stage's own openroad run (POST_DETAIL_ROUTE_TCL).
#
# The database is routed here and the router still holds it, so a second detailed_route in this
# run works from that state, as the flow's antenna repair does. A detailed route in a run of its
# own on a routed database routes every net again (run r3's closure stage: 65 minutes, 27 GB).
# The steps: extraction of the routed database with the kit's rules, read once for each corner;
# hold repair, then setup repair, with the clock network held; legalisation with every unchanged
# cell locked; the wires of each net with a new, resized or moved pin taken out; incremental
# global route; the second detailed route. Its time, the process's peak memory, the nets it was
# given and its markers are written to the log between "route repair:" lines.
#
# ROUTE_REPAIR_KEEP_PLACE = 1 (the ECO revisions C and D, whose sign-off keeps revision A's or B's
# placement): every cell that was placed before the repair keeps its place. A cell that the repair
# sized to a wider outline keeps it only where that outline fits at the same origin; otherwise it gets
# its former outline back (its former size, in the threshold voltage that the repair chose), is held,
# and the setup repair runs again, up to ROUTE_REPAIR_KEEP_ROUNDS times.
#
# Margins against sign-off's extraction, which gives the cuts their own resistance: own names,
# since the route stage erases the flow's margin variables.
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set hold_margin $::env(ROUTE_REPAIR_HOLD_MARGIN)
set setup_margin $::env(ROUTE_REPAIR_SETUP_MARGIN)

# Extraction runs in a child process on a copy of the database: extract_parasitics in this run
# would rewrite the wires that the router holds and drop its patches (run r4 lost 134,000 patch
# rectangles that way, and its GDS then missed four degenerate stubs that the database kept).
proc route_repair_extract { spef } {
  set odb [file rootname $spef].odb
  write_db $odb
  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1 }]
  exec env RR_ODB=$odb RR_RULES=$::env(ROUTE_REPAIR_RCX_RULES) RR_SPEF=$spef \
    openroad -no_init -no_splash -exit -threads $threads \
    [file join $::route_repair_dir route_repair_extract.tcl] >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
set ::route_repair_dir [file dirname [info script]]

proc route_repair_report { label } {
  foreach corner $::env(CORNERS) {
    foreach delay {min max} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
      set slack [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : "none" }]
      puts "route repair: $label: $corner $delay worst slack $slack"
    }
  }
  report_tns
  report_worst_slack -min
  report_worst_slack -max
}

set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
route_repair_extract $results/route_repair_in.spef
route_repair_report "after the first detailed route"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the clock network stays as built: its nets and its buffers are not touched
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if { [$iterm isOutputSignal] && ([string match BUF* $master] || [string match INV* $master]) } {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }
}
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
unset_dont_use [get_lib_cells SDFH*]

# A cell swapped for another threshold voltage of the same cell keeps its place, outline and pins
# (the kit's L, R and SL cells differ only below the first metal), so its nets keep their wires.
proc route_repair_footprint { master } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} footprint
  return $footprint
}

# Cells placed before the repair whose outline changed and does not fit at their origin: the outline
# overlaps another cell placed before the repair (all of them stay where they are), leaves every row,
# or overlaps a hard placement blockage. Cells that the repair added are left out, since legalisation
# moves them.
proc route_repair_no_room { block before } {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $before $name] } {
      continue
    }
    lassign [dict get $before $name] old_master old_location
    if { $old_location eq [$inst getLocation] &&
         [route_repair_footprint $old_master] ne [route_repair_footprint [[$inst getMaster] getName]] } {
      lappend resized $inst
    }
  }
  if { ![llength $resized] } {
    return {}
  }
  # outlines of the other cells placed before the repair, by row (their lower edge)
  set rows {}
  set tall {}
  foreach inst [$block getInsts] {
    if { ![dict exists $before [$inst getName]] || [$inst getPlacementStatus] eq "NONE" } {
      continue
    }
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      lappend tall [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend tall [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set no_room {}
  foreach inst $resized {
    set name [$inst getName]
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set fits 0
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if { [$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax] } {
        set fits 1
        break
      }
    }
    if { $fits && [dict exists $rows $y0] } {
      foreach other [dict get $rows $y0] {
        lassign $other other_name ox0 ox1
        if { $other_name ne $name && $ox0 < $x1 && $x0 < $ox1 } {
          set fits 0
          break
        }
      }
    }
    foreach other $tall {
      lassign $other other_name ox0 oy0 ox1 oy1
      if { $fits && $ox0 < $x1 && $x0 < $ox1 && $oy0 < $y1 && $y0 < $oy1 } {
        set fits 0
      }
    }
    if { !$fits } {
      lappend no_room $inst
    }
  }
  return $no_room
}

# the former size, in the threshold voltage that the repair chose where the kit has that cell
proc route_repair_give_back { inst before } {
  set db [ord::get_db]
  lassign [dict get $before [$inst getName]] old_master
  set new_master [[$inst getMaster] getName]
  set target $old_master
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $new_master -> vt] } {
    set candidate "[route_repair_footprint $old_master]_ASAP7_75t_$vt"
    if { [$db findMaster $candidate] ne "NULL" } {
      set target $candidate
    }
  }
  $inst swapMaster [$db findMaster $target]
  return "[$inst getName] $new_master -> $target"
}

set keep_place [expr { [info exists ::env(ROUTE_REPAIR_KEEP_PLACE)] && $::env(ROUTE_REPAIR_KEEP_PLACE) }]
set keep_rounds [expr { [info exists ::env(ROUTE_REPAIR_KEEP_ROUNDS)] ? $::env(ROUTE_REPAIR_KEEP_ROUNDS) : 4 }]

set started [clock seconds]
global_route -start_incremental
log_cmd repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -verbose
log_cmd repair_timing -setup -setup_margin $setup_margin -verbose

if { $keep_place } {
  set held {}
  for { set round 1 } { 1 } { incr round } {
    set no_room [route_repair_no_room $block $before]
    if { ![llength $no_room] } {
      puts "route repair: keep place, round $round: every resized cell fits at its origin"
      break
    }
    foreach inst $no_room {
      puts "route repair: keep place, round $round: no room at the origin, given back: [route_repair_give_back $inst $before]"
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if { $round > $keep_rounds } {
      puts "route repair: keep place: no further setup repair after $keep_rounds rounds"
      break
    }
    log_cmd repair_timing -setup -setup_margin $setup_margin -verbose
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  puts "route repair: keep place: [llength $held] resized cells given back their outline"
}

# only new and resized cells move in legalisation; with ROUTE_REPAIR_KEEP_PLACE only new cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
       ($keep_place || [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]) } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set touched {}
set added 0
set changed 0
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend touched $inst
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lassign [dict get $before $name] old_master old_location
    if { $old_location eq [$inst getLocation] &&
         [route_repair_footprint $old_master] eq [route_repair_footprint [[$inst getMaster] getName]] } {
      incr swapped
    } else {
      lappend touched $inst
      incr changed
    }
  }
}
puts "route repair: $added instances added, $changed resized or moved, $swapped swapped for another threshold voltage in place"

set cells 0
set fast_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr fast_cells
  }
}
puts [format "route repair: SLVT share %d of %d cells, %.1f%%" $fast_cells $cells \
  [expr { 100.0 * $fast_cells / $cells }]]
if { $fast_cells > 0.25 * $cells } {
  error "SLVT share is over 25%"
}

set nets {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route repair: [dict size $nets] nets with a new, resized or moved pin lose their wires"
global_route -end_incremental
# The incremental global route takes the wires off every net that it routes again, those of a
# swapped cell too (run r5's first attempt ended with unrouted nets after one swap), so every
# signal net with two or more pins and no wire goes to the second route.
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $nets [$net getName]] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 } {
    dict set nets [$net getName] $net
    puts "route repair: [$net getName] has no wire after the incremental global route"
  }
}
if { [dict size $nets] == 0 } {
  puts "route repair: no net to route again, no second detailed route"
} else {
  set route_start [clock seconds]
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  if { [check_antennas] } {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  }
  puts "route repair: second detailed route took [expr { [clock seconds] - $route_start }] s"
}
set status [open /proc/self/status]
foreach line [split [read $status] \n] {
  if { [string match VmHWM* $line] } {
    puts "route repair: peak memory of the route stage's run so far: [lrange $line 1 2]"
  }
}
close $status
puts "route repair: took [expr { [clock seconds] - $started }] s from the repair to the end of routing"

route_repair_extract $results/route_repair_out.spef
route_repair_report "after the route repair"
