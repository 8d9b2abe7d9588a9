# Scan order along the built tree. The chains were stitched by location before the tree existed,
# so neighbouring stages often sit on different leaf buffers, and a hop between two leaves sees
# their skew and the derates below their common buffer; in run m2 those hops took 2,261 of the
# 4,082 hold buffers after the tree. Each chain keeps its stages and ports and is ordered again
# leaf by leaf, the leaves in the tree's own order so that neighbouring leaves share a parent.

namespace eval order {}

proc order::is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# driving pin of a net, through buffers and inverters
proc order::source_of {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![order::is_repeater [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

proc order::location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# leaf nets in depth-first order of each tree, children in name order, with their clock
set ::leaf_rank {}
set ::leaf_clock {}
proc order::visit {net clock} {
  set children {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set out [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
    } else {
      incr sinks
      continue
    }
    if {$out ne "NULL"} {
      lappend children [list [$out getName] $out]
    }
  }
  if {$sinks > 0 && ![dict exists $::leaf_rank [$net getName]]} {
    dict set ::leaf_rank [$net getName] [dict size $::leaf_rank]
    dict set ::leaf_clock [$net getName] $clock
  }
  foreach child [lsort -index 0 $children] {
    order::visit [lindex $child 1] $clock
  }
}
foreach clock {core_clk rpt_clk reg_clk} {
  order::visit [[$block findBTerm $clock] getNet] $clock
}

proc order::leaf_of {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

# the chains as stitched
set record_path $::env(REPORTS_DIR)/scan_chains.txt
set record [open $record_path r]
set chains {}
set chain_clock {}
foreach line [split [read $record] \n] {
  if {[regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> index position clock name]} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan order: no instance $name of chain $index"
    }
    dict lappend chains $index $inst
    dict set chain_clock $index $clock
  }
}
close $record
file copy -force $record_path $::env(REPORTS_DIR)/scan_chains_placement.txt
if {[dict size $chains] != 16} {
  error "scan order: [dict size $chains] chains recorded in $record_path, not 16"
}

# Synchronizer pairs stay together, first stage ahead, so that no chain ends on a first stage:
# a first stage samples a register of another clock and feeds exactly one register of its own.
set ::second_of {}
set fed_by {}
dict for {index members} $chains {
  foreach inst $members {
    set source [order::source_of [[$inst findITerm D] getNet]]
    if {$source ne "NULL" && [string match SDFH* [[[$source getInst] getMaster] getName]]} {
      dict lappend fed_by [$source getInst] $inst
    }
  }
}
dict for {index members} $chains {
  foreach inst $members {
    set source [order::source_of [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || ![string match SDFH* [[[$source getInst] getMaster] getName]]} {
      continue
    }
    set own [dict get $::leaf_clock [order::leaf_of $inst]]
    if {[dict get $::leaf_clock [order::leaf_of [$source getInst]]] eq $own} {
      continue
    }
    if {![dict exists $fed_by $inst] || [llength [dict get $fed_by $inst]] != 1} {
      continue
    }
    set second [lindex [dict get $fed_by $inst] 0]
    if {[dict get $::leaf_clock [order::leaf_of $second]] eq $own} {
      dict set ::second_of $inst $second
    }
  }
}
set ::seconds {}
foreach second [dict values $::second_of] {
  dict set ::seconds $second 1
}

# hops of a chain: count, hops within one leaf, length in um
proc order::measure {members} {
  set within 0
  set length 0
  for {set position 1} {$position < [llength $members]} {incr position} {
    set previous [lindex $members [expr {$position - 1}]]
    set inst [lindex $members $position]
    if {[order::leaf_of $previous] eq [order::leaf_of $inst]} {
      incr within
    }
    lassign [order::location $previous] x0 y0
    lassign [order::location $inst] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [list [expr {[llength $members] - 1}] $within $length]
}

# stages of a chain in leaf order; within a leaf, nearest stage next
proc order::reorder {members} {
  set units {}
  foreach inst $members {
    if {[dict exists $::seconds $inst]} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $::second_of $inst]} {
      lappend unit [dict get $::second_of $inst]
    }
    dict lappend units [dict get $::leaf_rank [order::leaf_of $inst]] $unit
  }
  set order {}
  set here ""
  foreach rank [lsort -integer [dict keys $units]] {
    set left [dict get $units $rank]
    if {$here eq ""} {
      set here [order::location [lindex $left 0 0]]
    }
    while {[llength $left]} {
      set best 0
      set best_distance ""
      set position 0
      foreach unit $left {
        lassign [order::location [lindex $unit 0]] x y
        set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $position
          set best_distance $distance
        }
        incr position
      }
      set unit [lindex $left $best]
      set left [lreplace $left $best $best]
      lappend order {*}$unit
      set here [order::location [lindex $unit end]]
    }
  }
  if {[llength $order] != [llength $members]} {
    error "scan order: [llength $order] stages ordered of [llength $members]"
  }
  return $order
}

# the chain's last stage feeds the scan_out gate's tail input
proc order::tail_of {block index last} {
  set gate [[order::source_of [[$block findBTerm "scan_out\[$index\]"] getNet]] getInst]
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [order::source_of [$iterm getNet]] ne "NULL" \
          && [[order::source_of [$iterm getNet]] getInst] eq $last} {
      return $iterm
    }
  }
  error "scan order: scan_out\[$index\] gate has no input from [$last getName]"
}

# every chain is ordered and checked before any wire changes
set plans {}
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  set order [order::reorder $members]
  set head [[[lindex $members 0] findITerm SI] getNet]
  set tail [order::tail_of $block $index [lindex $members end]]
  dict set plans $index [list $order $head $tail]
}

# the head keeps the scan_in net of the first stage, the tail the scan_out gate's input
set report [open $record_path w]
set before_total {0 0 0}
set after_total {0 0 0}
set orphans {}
dict for {index plan} $plans {
  lassign $plan order head tail
  set members [dict get $chains $index]
  set before [order::measure $members]
  set after [order::measure $order]
  set previous $head
  foreach inst $order {
    set input [$inst findITerm SI]
    set old [$input getNet]
    if {$old ne $previous} {
      $input disconnect
      $input connect $previous
      lappend orphans $old
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set old [$tail getNet]
  if {$old ne $previous} {
    $tail disconnect
    $tail connect $previous
    lappend orphans $old
  }

  set position 0
  foreach inst $order {
    puts $report "$index $position [dict get $chain_clock $index] [$inst getName]"
    incr position
  }
  puts [format "scan order: chain %2d, %4d hops, within one leaf %4d before and %4d after, %7.1f um before and %7.1f um after" \
    $index [lindex $after 0] [lindex $before 1] [lindex $after 1] \
    [expr {[lindex $before 2] / double($dbu)}] [expr {[lindex $after 2] / double($dbu)}]]
  set before_total [lmap a $before_total b $before {expr {$a + $b}}]
  set after_total [lmap a $after_total b $after {expr {$a + $b}}]
}
close $report

# buffers that fed only scan inputs now drive nothing, and go
set removed 0
while {[llength $orphans]} {
  set net [lindex $orphans 0]
  set orphans [lrange $orphans 1 end]
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![order::is_repeater $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend orphans $input
}

puts [format "scan order: %d hops, within one leaf %d before and %d after, %.1f um before and %.1f um after, %d buffers left without load removed" \
  [lindex $after_total 0] [lindex $before_total 1] [lindex $after_total 1] \
  [expr {[lindex $before_total 2] / double($dbu)}] [expr {[lindex $after_total 2] / double($dbu)}] $removed]
