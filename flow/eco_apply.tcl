# Functional ECO of revisions C and D on a routed database (revision A's or B's final database, in
# ECO_INPUT_ODB): the logic patch that scripts/eco_patch.py found (ECO_PATCH), placed, clocked from
# existing leaf nets of the frozen clock tree, stitched into the scan chains, and global-routed
# again for the nets it touched. One script serves both revisions: every object is found by query
# (by the name the patch gives, or by the clock and scan nets of the registers around it).
#
# Environment: ECO_INPUT_ODB, ECO_PATCH (JSON), ECO_SCAN_RECORD (the start's scan chain record);
# writes RESULTS_DIR/5_1_grt.odb, route.guide, REPORTS_DIR/scan_chains.txt and eco_changes.txt.
package require json
source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/eco_changes.txt w]
proc note { text } {
  puts $text
  puts $::report $text
  flush $::report
}

# the database's names escape the brackets of bus bits
proc db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_net { name } {
  set net [$::block findNet [db_name $name]]
  if { $net eq "NULL" } {
    set net [$::block findNet $name]
  }
  if { $net eq "NULL" } {
    error "the patch names net $name, which the database lacks"
  }
  return $net
}
proc find_inst { name } {
  set inst [$::block findInst [db_name $name]]
  if { $inst eq "NULL" } {
    error "the patch names instance $name, which the database lacks"
  }
  return $inst
}
proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# A pin joins a net even where the net is marked do-not-touch (the clock tree's leaf nets are): the
# mark is lifted for the connection alone and set again.
proc join_net { iterm net } {
  set held [$net isDoNotTouch]
  if { $held } {
    $net setDoNotTouch 0
  }
  $iterm connect $net
  if { $held } {
    $net setDoNotTouch 1
  }
}
proc leave_net { iterm } {
  set net [$iterm getNet]
  set held [expr { $net ne "NULL" && [$net isDoNotTouch] }]
  if { $held } {
    $net setDoNotTouch 0
  }
  $iterm disconnect
  if { $held } {
    $net setDoNotTouch 1
  }
}

# cells of the start
set start [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
remove_fillers

# the clock network, do-not-touch through the ECO (as in revision B's ECO, flow/eco_revb.tcl)
set clock_nets [dict create]
set clock_cells [dict create]
set pending [lmap port { core_clk rpt_clk reg_clk } { [$block findBTerm $port] getNet }]
while { [llength $pending] } {
  set pending [lassign $pending net]
  if { [dict exists $clock_nets $net] } {
    continue
  }
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]]) } {
      continue
    }
    dict set clock_cells $inst 1
    foreach pin [$inst getITerms] {
      if { [$pin isOutputSignal] && [$pin getNet] ne "NULL" } {
        lappend pending [$pin getNet]
      }
    }
  }
}
note "clock network: [dict size $clock_nets] nets, [dict size $clock_cells] cells"

estimate_parasitics -global_routing
report_port_slack "start"
set start_wns [sta::worst_slack_cmd max]
note [format "start: worst setup slack %.1f ps" [expr { $start_wns * 1e12 }]]
step_done load

# connections of every signal net before the change, to find the nets whose pins change
proc net_pins { net } {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set file [open $::env(ECO_PATCH) r]
set patch [json::json2dict [read $file]]
close $file

# Registers whose next state changes leave their old D nets first. Logic that fed only those nets can
# be removed, gate by gate, while a gate drives nothing. This comes before the incremental global route
# opens, since it does not survive a net destroyed under it; a net that loses a load keeps its guide,
# loses its wires and is routed again from the guide.
# nets that the patch reads stay, with their drivers, even where they fed an old D net alone
set protected [dict create]
proc protect { ref } {
  if { [dict exists $ref existing] } {
    foreach name [dict get $ref existing] {
      dict set ::protected [find_net $name] 1
    }
  }
}
foreach cell [dict get $patch cells] {
  dict for { pin ref } [dict get $cell pins] {
    protect $ref
  }
}
foreach flop [dict get $patch flops] {
  protect [dict get $flop D]
}
foreach rewire [dict get $patch rewires] {
  protect [dict get $rewire net]
}
set freed {}
foreach rewire [dict get $patch rewires] {
  set inst [find_inst [dict get $rewire inst]]
  set iterm [$inst findITerm [dict get $rewire pin]]
  lappend freed [$iterm getNet]
  leave_net $iterm
}
set removed_logic 0
set lost_load $freed
set destroyed [dict create]
# The gates stay where ECO_REMOVE_DEAD is 0 (the default): sign-off's frozen placement forbids the removal
# of a start cell, and run e1's 177 removed gates failed it.
set remove_dead [expr { [info exists ::env(ECO_REMOVE_DEAD)] ? $::env(ECO_REMOVE_DEAD) : 0 }]
set queue [expr { $remove_dead ? $freed : {} }]
while { [llength $queue] } {
  set queue [lassign $queue net]
  if { [dict exists $destroyed $net] } {
    continue
  }
  if { [$net isSpecial] || [dict exists $clock_nets $net] || [llength [$net getBTerms]] \
    || [dict exists $protected $net] } {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads || $driver eq "" } {
    continue
  }
  set master [$driver getMaster]
  if { [$master isSequential] || [$master isBlock] || [dict exists $clock_cells $driver] } {
    continue
  }
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if { $other ne "NULL" && ![$other isSpecial] && $other ne $net } {
      lappend queue $other
      lappend lost_load $other
    }
  }
  odb::dbInst_destroy $driver
  dict set destroyed $net 1
  odb::dbNet_destroy $net
  incr removed_logic
}
# A net that the rewiring left with its driver alone (an old read multiplexer output, with the dead
# gates kept) and that the patch does not read: the router stops on a pin that no guide visits
# (DRT-0222), so the driver's output is left open and the net goes.
set opened 0
foreach net [lsort -unique $lost_load] {
  if { [dict exists $destroyed $net] || [dict exists $protected $net] || [$net isSpecial]
       || [llength [$net getBTerms]] } {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    } else {
      incr loads
    }
  }
  if { $loads == 0 } {
    foreach iterm $drivers {
      $iterm disconnect
    }
    dict set destroyed $net 1
    odb::dbNet_destroy $net
    incr opened
  }
}
note "nets left with their driver alone, the driver's output left open: $opened"
set unwired 0
foreach net [lsort -unique $lost_load] {
  if { [dict exists $destroyed $net] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
note "logic left without loads and removed: $removed_logic gates; nets that lost a load and their wires: $unwired"


log_cmd global_route -start_incremental


# Worst setup slack through a net's driver, for the choice between nets of equal function. A net
# whose slack is below ECO_SHIELD_SLACK feeds the patch through one buffer of its own, so that the
# patch adds one pin load to a tight path, not all of its own.
# (slack in the libraries' time unit, ps for the kit)
set shield_slack [expr { [info exists ::env(ECO_SHIELD_SLACK)] ? $::env(ECO_SHIELD_SLACK) : 40.0 }]
proc net_slack { net } {
  set worst 1e9
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set pin [get_pins -quiet [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      if { $pin eq "" } {
        error "timing has no pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      if { $pin ne "" } {
        set slack [get_property $pin slack_max]
        if { [string is double -strict $slack] && $slack < $worst } {
          set worst $slack
        }
      }
    }
  }
  # an input port's own slack is that of its input delay; the port groups are checked after the
  # change by report_port_slack
  return $worst
}

set new_nets [dict create]
set chosen [dict create]
set touched [dict create]
set new_insts {}
set shielded [dict create]
proc reference { ref } {
  if { [dict exists $ref new] } {
    set name [dict get $ref new]
    if { ![dict exists $::new_nets $name] } {
      set net [odb::dbNet_create $::block [db_name $name]]
      if { $net eq "NULL" } {
        error "cannot create net $name"
      }
      $net setSigType SIGNAL
      dict set ::new_nets $name $net
    }
    return [dict get $::new_nets $name]
  }
  if { [dict exists $ref existing] } {
    set names [dict get $ref existing]
    set key [lindex $names 0]
    if { ![dict exists $::chosen $key] } {
      set best ""
      set best_slack -1e9
      foreach name $names {
        set net [find_net $name]
        if { [dict exists $::clock_nets $net] } {
          continue
        }
        set slack [net_slack $net]
        if { $slack > $best_slack } {
          set best $net
          set best_slack $slack
        }
      }
      if { $best eq "" } {
        error "every net of the function of $key is a clock net"
      }
      if { $best_slack < $::shield_slack } {
        set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] \
          [db_name "eco_shield_[dict size $::shielded]"]]
        set out [odb::dbNet_create $::block [db_name "eco_shield_net_[dict size $::shielded]"]]
        $out setSigType SIGNAL
        join_net [$buffer findITerm A] $best
        join_net [$buffer findITerm Y] $out
        lappend ::new_insts $buffer
        dict set ::shielded $buffer [list [$best getName] $best_slack]
        dict set ::touched $best 1
        set best $out
      }
      dict set ::chosen $key $best
    }
    set net [dict get $::chosen $key]
    dict set ::touched $net 1
    return $net
  }
  error "the patch holds a reference of an unknown kind: $ref"
}

# gates
set library [ord::get_db]
foreach cell [dict get $patch cells] {
  set master [$library findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  if { $inst eq "NULL" } {
    error "cannot create [dict get $cell name]"
  }
  dict for { pin ref } [dict get $cell pins] {
    join_net [$inst findITerm $pin] [reference $ref]
  }
  lappend new_insts $inst
}

# registers: scan flip-flops, their clock chosen after placement
set new_flops {}
foreach flop [dict get $patch flops] {
  set master [$library findMaster [dict get $flop master]]
  set inst [odb::dbInst_create $block $master [db_name [dict get $flop name]]]
  if { $inst eq "NULL" } {
    error "cannot create [dict get $flop name]"
  }
  join_net [$inst findITerm D] [reference [dict get $flop D]]
  join_net [$inst findITerm QN] [reference [dict get $flop QN]]
  lappend new_insts $inst
  lappend new_flops [list $inst [lmap name [dict get $flop clock_peers] { find_inst $name }]]
}

# the rewired D pins take the patch's nets
foreach rewire [dict get $patch rewires] {
  set inst [find_inst [dict get $rewire inst]]
  join_net [$inst findITerm [dict get $rewire pin]] [reference [dict get $rewire net]]
}
note "patch: [llength [dict get $patch cells]] gates, [llength $new_flops] registers, [llength [dict get $patch rewires]] D pins rewired, [dict size $shielded] shield buffers"
dict for { buffer info } $shielded {
  note [format "  shield buffer on %s (setup slack %.1f ps)" [lindex $info 0] [lindex $info 1]]
}

# Placement targets: each new cell at the mean of the cells it connects to, repeated so that a chain
# of new gates spreads between its fixed ends.
proc neighbours { inst } {
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [dict exists $::clock_nets $net] } {
      continue
    }
    foreach other [$net getITerms] {
      if { [$other getInst] ne $inst } {
        lappend list [$other getInst]
      }
    }
  }
  return $list
}
set is_new [dict create]
foreach inst $new_insts {
  dict set is_new $inst 1
}
set position [dict create]
set core [$block getCoreArea]
set middle [list [expr { ([$core xMin] + [$core xMax]) / 2.0 }] [expr { ([$core yMin] + [$core yMax]) / 2.0 }]]
proc mean_position { inst fixed_only } {
  set sx 0.0
  set sy 0.0
  set n 0
  foreach other [neighbours $inst] {
    if { [dict exists $::is_new $other] } {
      if { $fixed_only || ![dict exists $::position $other] } {
        continue
      }
      lassign [dict get $::position $other] x y
    } else {
      lassign [center $other] x y
    }
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
    incr n
  }
  if { $n == 0 } {
    return ""
  }
  return [list [expr { $sx / $n }] [expr { $sy / $n }]]
}
foreach inst $new_insts {
  set p [mean_position $inst 1]
  if { $p ne "" } {
    dict set position $inst $p
  }
}
foreach inst $new_insts {
  if { ![dict exists $position $inst] } {
    dict set position $inst $middle
  }
}
for { set round 0 } { $round < 30 } { incr round } {
  foreach inst $new_insts {
    set p [mean_position $inst 0]
    if { $p ne "" } {
      dict set position $inst $p
    }
  }
}

# Clock of each new register: the leaf net, among those of the registers that share its clock in the
# patched synthesis, whose sinks lie nearest the register's place; at most ECO_LEAF_LOADS new
# registers on one leaf. The register then moves to the leaf's sinks, a third of the way back to
# its logic.
set leaf_limit [expr { [info exists ::env(ECO_LEAF_LOADS)] ? $::env(ECO_LEAF_LOADS) : 4 }]
set leaf_added [dict create]
set leaf_of [dict create]
foreach entry $new_flops {
  lassign $entry inst peers
  set leaves [dict create]
  foreach peer $peers {
    set net [[$peer findITerm CLK] getNet]
    if { $net ne "NULL" } {
      dict lappend leaves $net $peer
    }
  }
  lassign [dict get $position $inst] x y
  set best ""
  set best_distance 1e18
  dict for { net sinks } $leaves {
    if { [dict exists $leaf_added $net] && [dict get $leaf_added $net] >= $leaf_limit } {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach sink $sinks {
      lassign [center $sink] px py
      set sx [expr { $sx + $px }]
      set sy [expr { $sy + $py }]
    }
    set cx [expr { $sx / [llength $sinks] }]
    set cy [expr { $sy / [llength $sinks] }]
    set distance [expr { abs($cx - $x) + abs($cy - $y) }]
    if { $distance < $best_distance } {
      set best $net
      set best_distance $distance
      set best_center [list $cx $cy]
      set best_sinks $sinks
    }
  }
  if { $best eq "" } {
    error "no clock leaf for [$inst getName]"
  }
  dict incr leaf_added $best
  join_net [$inst findITerm CLK] $best
  dict set touched $best 1
  dict set leaf_of $inst [list $best $best_sinks]
  lassign $best_center cx cy
  dict set position $inst [list [expr { $cx + ($x - $cx) / 3.0 }] [expr { $cy + ($y - $cy) / 3.0 }]]
}
dict for { net count } $leaf_added {
  note "clock leaf [$net getName]: $count new registers, [expr { [llength [$net getITerms]] - 1 }] sinks now"
}
# the gates once more, with the registers in their places
set flop_insts [lmap entry $new_flops { lindex $entry 0 }]
for { set round 0 } { $round < 10 } { incr round } {
  foreach inst $new_insts {
    if { $inst in $flop_insts } {
      continue
    }
    set p [mean_position $inst 0]
    if { $p ne "" } {
      dict set position $inst $p
    }
  }
}

# Scan: each new register goes into the chain just ahead of the nearest register on its leaf (not
# the second stage of a synchronizer, which must follow its first), taking that register's scan
# input and scan enable and driving its scan input in turn.
set file [open $::env(ECO_SCAN_RECORD) r]
set record {}
foreach line [split [read $file] "\n"] {
  if { [regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> index at clock name] } {
    lappend record [list $index $clock $name]
  }
}
close $file
set inserted [dict create]
foreach inst $flop_insts {
  lassign [dict get $leaf_of $inst] leaf sinks
  lassign [dict get $position $inst] x y
  set best ""
  set best_distance 1e18
  foreach sink $sinks {
    if { [string match *u_sync.q* [$sink getName]] || [string match *sync*.q\$* [$sink getName]] \
      || [$sink findITerm SI] eq "NULL" || [[$sink findITerm SI] getNet] eq "NULL" } {
      continue
    }
    lassign [center $sink] px py
    set distance [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < $best_distance } {
      set best $sink
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no scan neighbour for [$inst getName]"
  }
  # QN drives the register's logic and the next scan input, as on every chain of the start
  set si [[$best findITerm SI] getNet]
  set qn [[$inst findITerm QN] getNet]
  join_net [$inst findITerm SI] $si
  join_net [$inst findITerm SE] [[$best findITerm SE] getNet]
  leave_net [$best findITerm SI]
  join_net [$best findITerm SI] $qn
  dict set touched $si 1
  dict set touched $qn 1
  dict set touched [[$best findITerm SE] getNet] 1
  dict lappend inserted [$best getName] [$inst getName]
}
# the record of the chains with the new registers, each just ahead of the register it precedes
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lengths [dict create]
foreach entry $record {
  lassign $entry index clock name
  if { [dict exists $inserted $name] } {
    foreach new [dict get $inserted $name] {
      set at [expr { [dict exists $lengths $index] ? [dict get $lengths $index] : 0 }]
      puts $out "$index $at $clock $new"
      dict incr lengths $index
    }
  }
  set at [expr { [dict exists $lengths $index] ? [dict get $lengths $index] : 0 }]
  puts $out "$index $at $clock $name"
  dict incr lengths $index
}
close $out
set placed_in_record 0
dict for { name news } $inserted {
  incr placed_in_record [llength $news]
}
if { $placed_in_record != [llength $flop_insts] } {
  error "the scan record holds $placed_in_record of [llength $flop_insts] new registers: a neighbour is on no recorded chain"
}
dict for { index length } $lengths {
  note "scan chain $index: $length registers"
}

# Spreading: run e2's incremental route stalled at about 2,000 violations, 1,946 of them in the one
# 10 um tile where 148 new cells (the read multiplexer) joined 400 start cells (37%), while a tile of the
# precoder with 74 new cells among 505 (15%) routed clean. A tile takes new cells up to ECO_TILE_SHARE
# of its start cells (at least 10); the rest go to the nearest tiles with room, at the point of that
# tile nearest their target. A share of 0.25 moved 20 cells and left 103 in the tile.
set tile [expr { int(([info exists ::env(ECO_TILE_UM)] ? $::env(ECO_TILE_UM) : 10) * $dbu) }]
set share [expr { [info exists ::env(ECO_TILE_SHARE)] ? $::env(ECO_TILE_SHARE) : 0.12 }]
set tiles_x [expr { ([$core xMax] - [$core xMin]) / $tile + 1 }]
set tiles_y [expr { ([$core yMax] - [$core yMin]) / $tile + 1 }]
proc tile_of { x y } {
  set i [expr { max(0, min($::tiles_x - 1, int(($x - [$::core xMin]) / $::tile))) }]
  set j [expr { max(0, min($::tiles_y - 1, int(($y - [$::core yMin]) / $::tile))) }]
  return [list $i $j]
}
set start_in_tile [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $is_new $inst] || [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  dict incr start_in_tile [tile_of {*}[center $inst]]
}
set new_in_tile [dict create]
set spread 0
foreach inst [lsort -command { apply { { a b } {
    expr { [lindex [dict get $::position $a] 0] < [lindex [dict get $::position $b] 0] ? -1 : 1 } } } } $new_insts] {
  lassign [dict get $position $inst] x y
  lassign [tile_of $x $y] i0 j0
  set best ""
  for { set r 0 } { $r < max($tiles_x, $tiles_y) && $best eq "" } { incr r } {
    set best_d ""
    for { set i [expr { $i0 - $r }] } { $i <= $i0 + $r } { incr i } {
      for { set j [expr { $j0 - $r }] } { $j <= $j0 + $r } { incr j } {
        if { max(abs($i - $i0), abs($j - $j0)) != $r || $i < 0 || $j < 0 || $i >= $tiles_x || $j >= $tiles_y } {
          continue
        }
        set start_cells [expr { [dict exists $start_in_tile [list $i $j]] ? [dict get $start_in_tile [list $i $j]] : 0 }]
        set taken [expr { [dict exists $new_in_tile [list $i $j]] ? [dict get $new_in_tile [list $i $j]] : 0 }]
        if { $start_cells == 0 || $taken >= max(10, int($share * $start_cells)) } {
          continue
        }
        set tx [expr { min(max($x, [$core xMin] + $i * $tile + $dbu / 2), [$core xMin] + ($i + 1) * $tile - $dbu / 2) }]
        set ty [expr { min(max($y, [$core yMin] + $j * $tile + $dbu / 2), [$core yMin] + ($j + 1) * $tile - $dbu / 2) }]
        set d [expr { abs($tx - $x) + abs($ty - $y) }]
        if { $best_d eq "" || $d < $best_d } {
          set best_d $d
          set best [list $i $j $tx $ty]
        }
      }
    }
  }
  if { $best eq "" } {
    error "no tile has room for [$inst getName]"
  }
  lassign $best i j tx ty
  dict incr new_in_tile [list $i $j]
  if { $i != $i0 || $j != $j0 } {
    dict set position $inst [list $tx $ty]
    incr spread
  }
}
set fullest [lindex [lsort -integer -decreasing [dict values $new_in_tile]] 0]
note "spreading: $spread of [llength $new_insts] new cells moved to a neighbouring tile; at most $fullest new cells in a tile"

# Placement: the new cells at their targets, legalized with every other cell locked, so that no
# cell of the start moves.
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2.0) }] [expr { int($y - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set displacement 0.0
set worst_displacement 0.0
foreach inst $new_insts {
  lassign [dict get $position $inst] x y
  lassign [center $inst] px py
  set d [expr { (abs($px - $x) + abs($py - $y)) / $dbu }]
  set displacement [expr { $displacement + $d }]
  if { $d > $worst_displacement } {
    set worst_displacement $d
  }
}
note [format "legalization: mean displacement %.2f um, worst %.2f um over %d new cells" \
  [expr { $displacement / [llength $new_insts] }] $worst_displacement [llength $new_insts]]

# Nets that the change touched lose their wiring and are routed again: new nets, and nets that
# gained or lost pins. Clock leaf nets that gained a register are among them; no clock cell changes.
foreach net [dict keys $new_nets] {
  dict set touched [dict get $new_nets $net] 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched $net 1
    }
  }
}
set rerouted 0
foreach net [dict keys $touched] {
  if { [catch { $net getName }] } {
    continue
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
note "nets routed again: $rerouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Repair of the patch's own paths: with every cell and net of the start held, only the new cells
# may be resized and only the new nets buffered, against the flow's setup and hold margins. The cells
# that the repair adds are legalized as the patch's were. It runs in an incremental global route of
# its own, after the patch's, so that the parasitics of the patch's nets come from their routes.
log_cmd global_route -start_incremental
set held_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held_cells $inst
  } elseif { ![dict exists $is_new $inst] } {
    $inst setDoNotTouch 1
  }
}
# Signal nets stay open: a dont_touch net stopped the resizer's load buffering (RSZ-3006) and its
# cloning and buffer removal (ODB-0373) where a new cell reads an existing net, instead of being
# skipped. The start's cells stay held, so an existing net can only gain a buffer or lose loads to
# one; every such net is found by its pins against a copy taken here and loses its wires below.
# Clock nets and nets held before stay held.
set held_nets {}
set net_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  } elseif { [dict exists $clock_nets $net] } {
    $net setDoNotTouch 1
  } elseif { [$net getWire] ne "NULL" } {
    dict set net_pins $net [lsort [$net getITerms]]
  }
}
estimate_parasitics -global_routing
note [format "before repair, global-route parasitics: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/eco_before_repair.rpt
# The resizer's incremental global-route parasitics do not start on this database (EST-0104), so the
# repair reads placement parasitics; the result is judged on global-route parasitics after it.
estimate_parasitics -placement
note [format "before repair, placement parasitics: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { [sta::worst_slack_cmd min] * 1e12 }]]
# Setup only: placement parasitics misjudge hold on the routed start's own paths, which are held
# and cannot change; the hold of the patch's paths is judged by sign-off on the routed result.
# The resizer stops, rather than skipping the move, where a move would reconnect a held cell: gate
# cloning and buffer removal on a net held dont_touch (ODB-0373), and load buffering where a net's
# loads include a start cell (RSZ-3006, on an existing net and on a new net into a rewired D pin).
# The repair therefore swaps the new cells' threshold voltage and sizes them up, and nothing else.
set ::env(SKIP_GATE_CLONING) 1
set ::env(SKIP_BUFFER_REMOVAL) 1
set ::env(SETUP_MOVE_SEQUENCE) "vt_swap,sizeup"
repair_timing_helper -setup
note [format "after repair, placement parasitics: worst setup slack %.1f ps" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }]]
foreach inst [$block getInsts] {
  if { ![dict exists $is_new $inst] && ![dict exists $start [$inst getName]] && [[$inst getMaster] getType] eq "CORE" } {
    dict set is_new $inst 1
    lappend new_insts $inst
  }
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
foreach inst $held_cells {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}
set locked {}
foreach inst [$block getInsts] {
  if { ![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# existing nets whose pins the repair changed: their wires go, and the route takes them from the
# guides that the incremental global route just gave them
set repaired_nets 0
dict for {net pins} $net_pins {
  if { [catch { $net getName }] } {
    continue
  }
  if { [lsort [$net getITerms]] ne $pins } {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr repaired_nets
    puts "  existing net changed by the repair: [$net getName]"
  }
}
note "existing nets changed by the repair and routed again: $repaired_nets"


# cells against the start
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  if { ![dict exists $start $name] } {
    incr added
    continue
  }
  lassign [dict get $start $name] master x y
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
  }
  if { [list $x $y] ne [$inst getLocation] } {
    incr moved
  }
}
set removed 0
foreach name [dict keys $start] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
note [format "cells against the start: %d added, %d resized, %d moved, %d removed, of %d (%.2f%%)" \
  $added $resized $moved $removed [dict size $start] \
  [expr { 100.0 * ($added + $resized + $moved) / [dict size $start] }]]



estimate_parasitics -global_routing
report_port_slack "patched"
note [format "patched: worst setup slack %.1f ps (start %.1f ps)" \
  [expr { [sta::worst_slack_cmd max] * 1e12 }] [expr { $start_wns * 1e12 }]]
report_checks -path_delay max -group_path_count 3 -format end > $::env(REPORTS_DIR)/eco_setup_paths.rpt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} \
  -through [get_nets -quiet {eco_*}] >> $::env(REPORTS_DIR)/eco_setup_paths.rpt
step_done patch

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
close $report
step_done write
