# Hold repair by path class, after the tree and again at global route. A scan hop between two
# stages on one leaf net has no skew and loses little from estimate to extraction, so it gets
# HOLD_SCAN_MARGIN; every other endpoint keeps HOLD_SLACK_MARGIN. The repair runs twice: first
# with the one-leaf hops' checks disabled and the full margin, then over all endpoints with the
# scan margin, which the rest already meet. The kit's hold cells (HB*xp67, barred by the
# platform with the other xp cells) are let in for these two passes only, since one HB4xp67
# gives 2.6 times the delay of a BUFx2 for 1.4 times its area.

namespace eval hold_repair {}

proc hold_repair::is_repeater {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}]
}

# scan flops whose scan input comes from a stage on the same leaf net
proc hold_repair::one_leaf_hops {} {
  set hops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SI] getNet]
    set source NULL
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      if {![hold_repair::is_repeater $source]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
    if {$source eq "NULL" || ![string match SDFH* [[$source getMaster] getName]]} {
      continue
    }
    if {[[[$source findITerm CLK] getNet] getName] eq [[[$inst findITerm CLK] getNet] getName]} {
      set cell [sta::find_instance [$inst getName]]
      if {$cell eq "NULL" || $cell eq ""} {
        error "hold repair: no timing instance for [$inst getName]"
      }
      lappend hops $cell
    }
  }
  return $hops
}

proc hold_repair::by_class {} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set scan_margin $::env(HOLD_SCAN_MARGIN)
  set hold_cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  set hops [hold_repair::one_leaf_hops]
  puts "hold repair: [llength $hops] scan hops within one leaf at $scan_margin ps, other endpoints at $margin ps"

  unset_dont_use $hold_cells
  set_disable_timing -from CLK -to SI $hops
  log_cmd repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin -verbose
  unset_disable_timing -from CLK -to SI $hops
  log_cmd repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $scan_margin -verbose
  set_dont_use $hold_cells
}
