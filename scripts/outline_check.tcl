proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set results [setting RESULTS_DIR $project/build/flow/results/asap7/molalla_pru/base]
set odb [setting ODB $results/6_final.odb]
set synth_odb [setting SYNTH_ODB $results/1_synth.odb]
set config [setting CONFIG $project/flow/config.mk]
set report_dir [setting REPORT_DIR $project/build/checks/outline_check]

# outline targets
set aspect 1.6
set utilization_target 54.0
set height_step 2.16

set lines {}
set failures 0
proc target {name passed figure} {
  lappend ::lines [format "%s  %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  file mkdir $::report_dir
  set report [open $::report_dir/outline_check.rpt w]
  puts $report [join $::lines \n]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

if {[catch {
  foreach file [list $odb $synth_odb $config] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set stream [open $config]
  foreach line [split [read $stream] \n] {
    regexp {^\s*export\s+FLOORPLAN_MARGIN\s*\??=\s*(\S+)\s+(\S+)\s*$} $line -> margin_x margin_y
  }
  close $stream
  if {![info exists margin_x]} {
    error "no FLOORPLAN_MARGIN with two values in $config"
  }
  read_db $odb
  set synth_db [odb::dbDatabase_create]
  odb::read_db $synth_db $synth_odb
} message]} {
  target "outline check" 0 "could not run: $message"
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set width [expr {double([$core dx]) / $dbu}]
set height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$width * $height}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
lappend lines "outline of $odb" "synthesized area from $synth_odb" ""

# The floorplan rounds the height to whole steps and the width to the site grid, so the ratio
# may be off by half a site.
set steps [expr {$height / $height_step}]
set whole_steps [expr {abs($steps - round($steps)) < 1e-6}]
set ratio [expr {$width / $height}]
target "core aspect" [expr {$whole_steps && abs($width - $aspect * $height) <= $site_width / 2}] \
  [format "core %.3f x %.3f um, %.4f:1 east-west (%.1f within half a site), height %s steps of %.2f um" \
    $width $height $ratio $aspect [expr {$whole_steps ? [format %.0f $steps] : [format "%.3f, not whole," $steps]}] $height_step]

# floorplan utilization: synthesized cells and macros over the final core
set cell_area 0.0
set macro_area 0.0
set synth_unit [expr {double([$synth_db getDbuPerMicron]) ** 2}]
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $synth_unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set synthesized [expr {$cell_area + $macro_area}]
set utilization [expr {100 * $synthesized / $core_area}]

# The height lies within half a step of the exact one and the width within half a site of the
# aspect ratio, which bounds the utilization on both sides.
set exact_height [expr {sqrt($synthesized / ($utilization_target / 100 * $aspect))}]
set tall [expr {$exact_height + $height_step / 2}]
set short [expr {$exact_height - $height_step / 2}]
set lowest [expr {100 * $synthesized / (($aspect * $tall + $site_width / 2) * $tall)}]
set highest [expr {100 * $synthesized / (($aspect * $short - $site_width / 2) * $short)}]
target "floorplan utilization" [expr {$utilization >= $lowest && $utilization <= $highest}] \
  [format "%.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2; %.0f%% %+.2f/%+.2f points by the rounding to %.2f um)" \
    $utilization $cell_area $macro_area $core_area $utilization_target \
    [expr {$lowest - $utilization_target}] [expr {$highest - $utilization_target}] $height_step]

# die: the core with the margins on every side
set margin_x_dbu [expr {round($margin_x * $dbu)}]
set margin_y_dbu [expr {round($margin_y * $dbu)}]
set gaps [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
  [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
target "die" [expr {$gaps eq [list $margin_x_dbu $margin_x_dbu $margin_y_dbu $margin_y_dbu]}] \
  [format "die %.3f x %.3f um, margins west %.3f east %.3f south %.3f north %.3f um (%s in x, %s in y)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    {*}[lmap gap $gaps {expr {double($gap) / $dbu}}] $margin_x $margin_y]

# final utilization: every placed standard cell but fillers and decaps, and the macros
set placed_area 0.0
set final_macro_area 0.0
set unit [expr {double($dbu) ** 2}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit}]
  if {[$master isBlock]} {
    set final_macro_area [expr {$final_macro_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
lappend lines [format "      %-22s %.2f%% (standard cells %.1f um2 without fill, macros %.1f um2, core %.1f um2)" \
  "final utilization" [expr {100 * ($placed_area + $final_macro_area) / $core_area}] \
  $placed_area $final_macro_area $core_area]

finish
