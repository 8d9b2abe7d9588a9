# The flow holds scan_out at 0 and test_mode at 0, and buffer_ports buffers no constant port, so
# each scan port that meets logic gets its buffer here, beside its pin. test_mode reaches twenty
# gates across the core, and its net reached 396 ps of slew at SS from the port (run r2), so its
# buffer is strong and stays open to repair.
set block [ord::get_db_block]
set buffered 0
set buffers {}
foreach port [get_ports {scan_in[*] scan_out[*] test_mode}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set logic 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set logic 1
    }
  }
  if { !$logic } {
    continue
  }
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
  set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set label [string map {[ _ ] {}} $name]
  set cell [expr { $name eq "test_mode" ? "BUFx16f_ASAP7_75t_R" : "BUFx4_ASAP7_75t_R" }]
  insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name port_buffer_$label
  if { $name ne "test_mode" } {
    lappend buffers {*}[lmap iterm [[$bterm getNet] getITerms] { $iterm getInst }]
  }
  incr buffered
}
puts "scan port buffers: $buffered"

# global_connect skips cells marked do-not-touch, so the supply pins are joined first
global_connect
foreach inst $buffers {
  $inst setDoNotTouch 1
}
