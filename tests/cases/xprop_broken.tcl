read_db $::env(ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc through_buffers {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# whether a reset pin or a reset synchronizer, the only plain flops, feeds the net
proc reaches_reset {net} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {core_rst_n rpt_rst_n reg_rst_n}} {
        return 1
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {[string match DFF* [$master getName]]} {
      return 1
    }
    if {[$master isSequential] || [$master isBlock]} {
      continue
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# the register behind reg_ack and the gate in front of it
set flop [through_buffers [[$block findBTerm reg_ack] getNet]]
if {$flop eq "NULL" || ![[[$flop getInst] getMaster] isSequential]} {
  error "reg_ack is not driven by a register"
}
set gate [through_buffers [[[$flop getInst] findITerm D] getNet]]
set gate_master [[[$gate getInst] getMaster] getName]
if {[regexp {^(AND|NAND)} $gate_master]} {
  set inactive TIEHIx1_ASAP7_75t_R
  set pin H
} elseif {[regexp {^(OR|NOR)} $gate_master]} {
  set inactive TIELOx1_ASAP7_75t_R
  set pin L
} else {
  error "the reset of reg_ack enters through $gate_master, which this case does not cut"
}

# the reset term gets the level that lets the other inputs through
set cut {}
foreach iterm [[$gate getInst] getITerms] {
  if {[$iterm isInputSignal] && [reaches_reset [$iterm getNet]]} {
    lappend cut $iterm
  }
}
if {[llength $cut] != 1} {
  error "[llength $cut] inputs of [[$gate getInst] getName] carry a reset"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster $inactive] xprop_broken_tie]
set level [odb::dbNet_create $block xprop_broken_level]
[$tie findITerm $pin] connect $level
set iterm [lindex $cut 0]
$iterm disconnect
$iterm connect $level
puts "reg_ack register [[$flop getInst] getName]: reset input [[$iterm getMTerm] getName] of [[$gate getInst] getName] ($gate_master) tied to $inactive"

write_db $::env(BROKEN_ODB)
