# Each memory clock pin joins the leaf net of its gate's tree whose driver is nearest, so the
# memory is clocked with its registers.
proc clock_leaf_nets { net } {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match CLKBUF* $master] } {
      # the tree builder's dummy loads drive nothing
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" } {
        set leaves [concat $leaves [clock_leaf_nets $out]]
      }
    } else {
      incr flops
    }
  }
  if { $flops > 0 } {
    lappend leaves $net
  }
  return $leaves
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  set box [$iterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr { abs($dx - $x) + abs($dy - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no register leaf under $net_name for $inst_name/$pin"
  }
  $iterm connect $best
  puts [format "%s/%s on %s, driver %.1f um away" $inst_name $pin [$best getName] \
    [expr { double($best_distance) / $dbu }]]
}

# Port budgets count from the tree's mean arrival at the registers, which exists only now: read
# the SDC again with the tree built, then repair timing against it.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SLVT is barred until here; the repair may spend it, up to a quarter of the cells
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the platform bars every scan flop so that synthesis leaves them alone; the repair may size them
unset_dont_use [get_lib_cells SDFH*]
repair_timing_helper
detailed_placement
check_placement -verbose

set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    continue
  }
  incr cells
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr fast_cells
  }
}
set share [expr { 100.0 * $fast_cells / $cells }]
puts [format "SLVT share after repair: %d of %d cells, %.1f%%" $fast_cells $cells $share]
if { $share > 25.0 } {
  error "SLVT share [format %.1f $share]% is over 25%"
}
