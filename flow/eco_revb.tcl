source [file join [file dirname [info script]] eco_load.tcl]

set block [ord::get_db_block]

# cells as revision A placed them; the pin step moved none
set revision_a [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" } {
    dict set revision_a [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
remove_fillers

# The clock network from each clock port down to the register and memory clock pins. Its nets and
# cells stay do-not-touch through the repair, because the tree is frozen.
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
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend held_nets $net
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } {
    lappend held_cells $inst
  }
}
foreach net [dict keys $clock_nets] {
  $net setDoNotTouch 1
}
foreach inst [dict keys $clock_cells] {
  $inst setDoNotTouch 1
}
puts "clock network held: [dict size $clock_nets] nets, [dict size $clock_cells] cells"

estimate_parasitics -global_routing
report_port_slack "pins moved"

# Sample and report port paths short of the flow's setup or hold margin. Only the data cells on them
# are open to repair; all else is held.
set inputs [get_ports {mod_valid mod_data[*] rpt_valid rpt_rst_n rpt_data[*]}]
set outputs [get_ports {dac_valid dac_data[*] rpt_ready}]
set port_cells [dict create]
foreach { delay margin } [list max $::env(SETUP_SLACK_MARGIN) min $::env(HOLD_SLACK_MARGIN)] {
  foreach { side ports } [list from $inputs to $outputs] {
    foreach path [find_timing_paths -$side $ports -path_delay $delay -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path points] {
        foreach cell [get_cells -quiet -of_objects [get_property $point pin]] {
          set inst [sta::sta_to_db_inst $cell]
          if { ![[$inst getMaster] isSequential] && ![dict exists $clock_cells $inst] } {
            dict set port_cells $inst 1
          }
        }
      }
    }
  }
}
set opened_nets [dict create]
foreach inst [dict keys $port_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      dict set opened_nets $net 1
    }
  }
}
foreach inst [$block getInsts] {
  if { ![dict exists $port_cells $inst] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } {
    continue
  }
  if { ![dict exists $opened_nets $net] || [dict exists $clock_nets $net] } {
    $net setDoNotTouch 1
  }
}
puts "port paths open to repair: [dict size $port_cells] cells, [dict size $opened_nets] nets"

# connections of the opened nets before the repair
proc net_pins { net } {
  return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set connections [dict create]
foreach net [dict keys $opened_nets] {
  dict set connections [$net getName] [net_pins $net]
}

# repair of the port paths
if { [dict size $port_cells] } {
  estimate_parasitics -global_routing
  repair_timing_helper -setup
  repair_timing_helper -hold
}

# Only new and resized cells are legalized. Everything else is locked for the placer and placed
# again afterwards, so that the 2% budget of changed cells is spent on the repair alone.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $revision_a $name] } {
    continue
  }
  if { [lindex [dict get $revision_a $name] 0] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd global_route -start_incremental
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# changed cells against revision A
set added 0
set resized 0
set moved 0
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getType] ne "CORE" } {
    continue
  }
  if { ![dict exists $revision_a $name] } {
    incr added
    lappend changed $inst
    continue
  }
  lassign [dict get $revision_a $name] master x y
  if { $master ne [[$inst getMaster] getName] } {
    incr resized
    lappend changed $inst
  }
  if { [list $x $y] ne [$inst getLocation] } {
    incr moved
    lappend changed $inst
  }
}
set removed 0
foreach name [dict keys $revision_a] {
  if { [$block findInst $name] eq "NULL" } {
    incr removed
  }
}
puts [format "cells against revision A: %d added, %d resized, %d moved, %d removed, of %d" \
  $added $resized $moved $removed [dict size $revision_a]]

# Nets of changed cells, and opened nets whose connections changed, lose their wiring and are
# routed again.
set rerouted [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } {
      dict set rerouted $net 1
    }
  }
}
dict for { name pins } $connections {
  set net [$block findNet $name]
  if { $net ne "NULL" && [net_pins $net] ne $pins } {
    dict set rerouted $net 1
  }
}
foreach net [dict keys $rerouted] {
  if { [dict exists $clock_nets $net] } {
    error "the repair changed the clock net [$net getName]"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again after the repair: [dict size $rerouted]"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt

# the marks of revision A alone remain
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

estimate_parasitics -global_routing
report_port_slack "repaired"
step_done repair

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
step_done write
