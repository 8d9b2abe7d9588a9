set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set threads $::env(NUM_CORES)

# extracted parasitics of the routed database, read once for each corner
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# in a child process on a copy, since extract_parasitics rewrites the wires that it reads and drops
# the router's patches (flow/route_repair_extract.tcl)
write_db $results/closure_in.odb
exec env RR_ODB=$results/closure_in.odb RR_RULES=$::env(RCX_RULES) RR_SPEF=$results/closure_in.spef \
  openroad -no_init -no_splash -exit -threads $threads \
  [file join [file dirname [info script]] route_repair_extract.tcl] >@ stdout 2>@ stderr
file delete $results/closure_in.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/closure_in.spef
}

puts "before the repair"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end
}
report_tns

# placement and master of every instance, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The clock tree stays as built. Repair sizes and buffers data cells only, with SLVT allowed up to a
# quarter of the cells as after the tree.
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
remove_fillers
global_route -start_incremental
repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# only new and changed cells move in legalisation
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] ||
       [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend touched $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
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

# moved after legalisation too
set touched {}
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend touched $inst
    incr added
  } elseif { [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend touched $inst
    incr changed
  }
}
puts "closure repair: $added instances added, $changed resized or moved"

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
puts [format "SLVT share after the closure repair: %d of %d cells, %.1f%%" $fast_cells $cells \
  [expr { 100.0 * $fast_cells / $cells }]]
if { $fast_cells > 0.25 * $cells } {
  error "SLVT share is over 25%"
}

# Reroute. A detailed route in a session of its own routes every net again from its guide and
# treats wires already in the database as obstacles, so every signal wire is taken out first. The
# guides of the nets with a pin on a new or changed cell come from the incremental global route,
# the others stay as they were.
if { [llength $touched] == 0 } {
  global_route -end_incremental
} else {
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  puts "closure repair: [dict size $nets] nets with a new or changed pin"
  global_route -end_incremental
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/closure_drc.rpt -droute_end_iter $::env(CLOSURE_ROUTE_END_ITERATION) -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction of the result, since extract_parasitics rewrites
# the wires that it reads and drops the router's patches.
orfs_write_db $results/6_1_fill.odb

# timing of the result, on its own extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/closure_out.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/closure_out.spef
}
puts "after the repair"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -corner $corner -format end
}
report_tns
