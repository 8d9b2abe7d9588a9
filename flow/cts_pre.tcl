# tree wires on M5; the platform's clock estimate of 51 ohm/um is nearly three times M5's
set_wire_rc -clock -layer M5

# The tree builder puts memories on a macro tree of their own, balanced against their Liberty
# insertion delay, which clocks them well ahead of their registers. Their clock pins leave the
# net here, and cts_post.tcl hangs each on the nearest leaf of its gate's register tree.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {clk rclk wclk} } {
      continue
    }
    set net [$iterm getNet]
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "memory clock pins taken off the tree: [llength $::macro_clock_pins]"

# Coarse clock gates (design review P2). The global placer leaves each gate beside the logic of its
# enable, since it does not weigh the gated net's thousand-odd pins; one sat 128 um from the
# registers it clocks. The gate is the root of its subtree, so it goes to the centroid of the
# registers that it clocks, where the tree builder's subtree below it is shortest, and is legalised
# there. The registers are found through buffers and inverters, none of which are clock cells yet.
proc clock_gate_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match BUF* $master] || [string match INV* $master] || [string match ICG* $master] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend sinks {*}[clock_gate_sinks [$out getNet]]
        }
      }
    } elseif { ![[$inst getMaster] isBlock] } {
      lappend sinks $inst
    }
  }
  return $sinks
}
set ::clock_gate_moves {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set sinks [clock_gate_sinks [[$inst findITerm GCLK] getNet]]
  if { ![llength $sinks] } {
    error "clock gate [$inst getName] clocks no register"
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    set box [$sink getBBox]
    set sum_x [expr { $sum_x + ([$box xMin] + [$box xMax]) / 2 }]
    set sum_y [expr { $sum_y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set x [expr { $sum_x / [llength $sinks] - [[$inst getMaster] getWidth] / 2 }]
  set y [expr { $sum_y / [llength $sinks] - [[$inst getMaster] getHeight] / 2 }]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_gate_moves [list [$inst getName] [llength $sinks] $old_x $old_y $x $y]
  puts [format "clock gate %s: %d registers, moved from (%.2f, %.2f) to their centroid (%.2f, %.2f) um" \
    [$inst getName] [llength $sinks] [expr { $old_x / double($dbu) }] [expr { $old_y / double($dbu) }] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
detailed_placement
