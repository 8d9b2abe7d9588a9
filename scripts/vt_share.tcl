proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set results [setting RESULTS_DIR $project/build/flow/results/asap7/molalla_pru/base]
set odb [setting ODB $results/6_final.odb]
set report_dir [setting REPORT_DIR $project/build/checks/vt_share]
set limit 25.0

set lines {}
proc finish {passed} {
  file mkdir $::report_dir
  set report [open $::report_dir/vt_share.rpt w]
  puts $report [join $::lines \n]
  close $report
  puts [join $::lines \n]
  exit [expr {$passed ? 0 : 1}]
}

if {![file readable $odb]} {
  lappend lines "FAIL  vt share could not run: cannot read $odb"
  finish 0
}
read_db $odb
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron]) ** 2}]

# Only class CORE counts. Tap cells (CORE WELLTAP), fillers and decaps (CORE SPACER) are physical
# cells outside the netlist, and macros (BLOCK) are no standard cells. Tie cells (CORE TIEHIGH,
# TIELOW) drive constants and are never timed. The flow inserts them in LVT, so leaving them out
# can only raise the share.
set flavors {L LVT R RVT SL SLVT}
set counts {LVT 0 RVT 0 SLVT 0}
set areas {LVT 0.0 RVT 0.0 SLVT 0.0}
set left_out {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class ne "CORE"} {
    dict incr left_out $class
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> suffix] || ![dict exists $flavors $suffix]} {
    lappend unknown [$master getName]
    continue
  }
  set flavor [dict get $flavors $suffix]
  dict incr counts $flavor
  dict set areas $flavor [expr {[dict get $areas $flavor] + double([$master getWidth]) * [$master getHeight] / $unit}]
}

set cells [tcl::mathop::+ {*}[dict values $counts]]
set area [tcl::mathop::+ {*}[dict values $areas]]
lappend lines "vt share of $odb" ""
lappend lines [format "%-8s %8s %8s %12s %8s" flavor cells share "area um2" share]
foreach flavor {LVT RVT SLVT} {
  lappend lines [format "%-8s %8d %7.2f%% %12.1f %7.2f%%" $flavor [dict get $counts $flavor] \
    [expr {$cells ? 100.0 * [dict get $counts $flavor] / $cells : 0}] [dict get $areas $flavor] \
    [expr {$area > 0 ? 100.0 * [dict get $areas $flavor] / $area : 0}]]
}
lappend lines [format "%-8s %8d %8s %12.1f" total $cells "" $area] ""
set kinds {BLOCK macros CORE_WELLTAP {tap cells} CORE_SPACER {fillers and decaps} CORE_TIEHIGH {tie cells} CORE_TIELOW {tie cells}}
set excluded {}
dict for {class count} [lsort -stride 2 $left_out] {
  set kind [expr {[dict exists $kinds $class] ? [dict get $kinds $class] : "cells"}]
  lappend excluded "$count $kind ($class)"
}
lappend lines "counted: class CORE; left out: [expr {[llength $excluded] ? [join $excluded {, }] : {nothing}}]"

set share [expr {$cells ? 100.0 * [dict get $counts SLVT] / $cells : 100.0}]
set passed [expr {$cells > 0 && [llength $unknown] == 0 && $share <= $limit}]
if {[llength $unknown] > 0} {
  lappend lines "FAIL  flavor      [llength $unknown] CORE cells of no known flavor: [join [lrange [lsort -unique $unknown] 0 4] {, }]"
}
lappend lines [format "%s  slvt share  %.2f%% of %d cells (at most %.0f%%)" \
  [expr {$passed ? "PASS" : "FAIL"}] $share $cells $limit]

finish $passed
