proc clock_buffer { inst } {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc clock_register { inst } {
  set master [[$inst getMaster] getName]
  return [expr { [string match SDFH* $master] || [string match DFF* $master] }]
}

# every net of the tree below a root, through the tree's buffers
proc clock_tree_nets { net } {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![clock_buffer $inst] } {
      continue
    }
    # the tree builder's dummy loads drive nothing
    set out [[$inst findITerm Y] getNet]
    if { $out ne "NULL" } {
      lappend nets {*}[clock_tree_nets $out]
    }
  }
  return $nets
}

proc clock_leaves { root } {
  set leaves {}
  foreach net [clock_tree_nets $root] {
    set buffers 0
    set registers 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr buffers [clock_buffer [$iterm getInst]]
      incr registers [clock_register [$iterm getInst]]
    }
    if { $registers > 0 && $buffers == 0 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc nearest_leaf { leaves x y } {
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tree roots: the clock ports and the clock gates' outputs
set roots {}
foreach port {core_clk rpt_clk reg_clk} {
  lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend roots [[$inst findITerm GCLK] getNet]
  }
}

# The tree builder leaves a few registers on nets that also drive the next level, up to 70 um from
# their driver, with slow clock edges and an early arrival. They move to the nearest leaf.
set moved 0
foreach root $roots {
  set leaves [clock_leaves $root]
  if { ![llength $leaves] } {
    continue
  }
  foreach net [clock_tree_nets $root] {
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      incr buffers [clock_buffer [$iterm getInst]]
      if { [clock_register [$iterm getInst]] } {
        lappend registers $iterm
      }
    }
    if { $buffers == 0 } {
      continue
    }
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      $iterm connect [nearest_leaf $leaves $x $y]
      incr moved
    }
  }
}
puts "registers moved from inner tree nets to leaves: $moved"

# The tree builder puts memories on a macro tree of their own (cts_pre.tcl takes them off). Each
# memory gets a buffer of its own, a sibling of the leaf buffer nearest to it, so that it is
# clocked with its registers without loading their leaf.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set memories [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend memories $inst_name [list $pin $net_name]
}
set index 0
dict for {inst_name pins} $memories {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin net_name
  set box [[$inst findITerm $pin] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set leaf [nearest_leaf [clock_leaves [$block findNet $net_name]] $x $y]
  if { $leaf eq "" } {
    error "no register leaf under $net_name for $inst_name"
  }
  set parent [[[[$leaf getFirstOutput] getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_memory_$index]
  set net [odb::dbNet_create $block clknet_memory_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach entry $pins {
    [$inst findITerm [lindex $entry 0]] connect $net
  }
  puts "$inst_name clocked by clkbuf_memory_$index beside the leaf [$leaf getName]"
  incr index
}

source [file join [file dirname [info script]] scan_order.tcl]
global_connect
detailed_placement

# Port budgets count from the tree's mean arrival at the registers, which exists only now: read
# the SDC again with the tree built, then repair timing against it.
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Design review P3: the sample port registers within 35 ps of core_clk's mean arrival at SS. They
# are among the registers that no clock gate drives, and the tree builder balances that ungated
# branch against the gated subtrees with a chain of delay buffers (delaybuf_*) between the root
# and the branch. In run r3 the chain held five, and the ungated registers arrived at 296 to
# 312 ps against a mean of 275 ps over all registers. Each buffer of the chain, nearest the
# branch first, is taken out while the ungated registers' mean arrival stands more than half
# that buffer's delay above the mean over all registers; its output net's loads go to its input
# net. The figures are the latest arrival at the slow corner on the placement estimate.
proc core_clk_arrivals { ungated_nets } {
  set all {}
  set ungated {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if { [get_property [$pin instance] is_memory] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    lappend all $arrival
    if { [dict exists $ungated_nets [[[sta::sta_to_db_pin $pin] getNet] getName]] } {
      lappend ungated $arrival
    }
  }
  if { ![llength $all] || ![llength $ungated] } {
    error "core_clk: no register arrivals ([llength $all] registers, [llength $ungated] ungated)"
  }
  return [list [expr { [tcl::mathop::+ {*}$all] / [llength $all] }] \
    [expr { [tcl::mathop::+ {*}$ungated] / [llength $ungated] }] [llength $all] [llength $ungated]]
}

set core_root [[$block findBTerm core_clk] getNet]
set ungated_nets {}
set leaf ""
foreach net [clock_tree_nets $core_root] {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_register [$iterm getInst]] } {
      dict set ungated_nets [$net getName] 1
      set leaf $net
    }
  }
}
if { $leaf eq "" } {
  error "P3: core_clk drives no register outside the clock gates"
}
# the delay chain: delaybuf_* cells on the way up from an ungated register's leaf to the root
set chain {}
set net $leaf
while { $net ne $core_root } {
  set driver [[$net getFirstOutput] getInst]
  if { [string match delaybuf_* [$driver getName]] } {
    lappend chain $driver
  }
  set net [[$driver findITerm A] getNet]
}
lassign [core_clk_arrivals $ungated_nets] mean ungated_mean registers ungated_count
puts [format "P3: %d registers, %d ungated; mean arrival %.1f ps, ungated %.1f ps, %d delay buffers on the ungated branch" \
  $registers $ungated_count $mean $ungated_mean [llength $chain]]
foreach buffer $chain {
  set in_pin [get_pins [$buffer getName]/A]
  set out_pin [get_pins [$buffer getName]/Y]
  set delay [expr { [get_property $out_pin arrival_max_rise] - [get_property $in_pin arrival_max_rise] }]
  if { $ungated_mean - $mean <= $delay / 2 } {
    break
  }
  set in_net [[$buffer findITerm A] getNet]
  set out_net [[$buffer findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm getInst] ne $buffer } {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  set name [$buffer getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $out_net
  estimate_parasitics -placement
  lassign [core_clk_arrivals $ungated_nets] mean ungated_mean
  puts [format "P3: took out %s (%.1f ps); mean arrival %.1f ps, ungated %.1f ps" $name \
    $delay $mean $ungated_mean]
}
# the budgets count from the new mean
log_cmd read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# SLVT is barred until here; the repair may spend it, up to a quarter of the cells
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the platform bars every scan flop so that synthesis leaves them alone; the repair may size them
unset_dont_use [get_lib_cells SDFH*]
repair_timing_helper -setup
source [file join [file dirname [info script]] hold_repair.tcl]
hold_repair::by_class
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
