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
