proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project [file dirname [file dirname [file normalize [info script]]]]
set results [setting RESULTS_DIR $project/build/flow/results/asap7/molalla_pru/base]
set odb [setting ODB $results/6_final.odb]
set lef [setting LEF $project/handoff/revA/molalla_pru.lef.gz]
set report_dir [setting REPORT_DIR $project/build/checks/lef_check]

set lines {}
set failures 0
proc target {name passed figure} {
  lappend ::lines [format "%s  %s  %s" [expr {$passed ? "PASS" : "FAIL"}] $name $figure]
  if {!$passed} {
    incr ::failures
  }
}

proc finish {} {
  file mkdir $::report_dir
  set report [open $::report_dir/lef_check.rpt w]
  puts $report [join $::lines \n]
  close $report
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

if {[catch {
  foreach file [list $odb $lef] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  set stream [open $lef rb]
  if {[string match *.gz $lef]} {
    zlib push gunzip $stream
  }
  set text [read $stream]
  close $stream
  read_db $odb
} message]} {
  target "lef check" 0 "could not run: $message"
  finish
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc microns {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

# abstract: the macro's size, and each pin's direction and rectangles in database units from
# the die's lower left corner
set macros {}
set origin {0 0}
set pins {}
set unparsed {}
set state library
foreach line [split $text \n] {
  set words [regexp -all -inline {[^\s;]+} $line]
  set keyword [lindex $words 0]
  if {$keyword eq ""} {
    continue
  }
  switch -- $state {
    library {
      if {$keyword eq "MACRO"} {
        lappend macros [lindex $words 1]
        set state macro
      }
    }
    macro {
      switch -- $keyword {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        ORIGIN { set origin [lrange $words 1 2] }
        PIN {
          set pin [lindex $words 1]
          if {[dict exists $pins $pin]} {
            lappend unparsed $line
          }
          dict set pins $pin {direction "" rectangles {}}
          set state pin
        }
        OBS { set state obstruction }
        END { set state library }
        CLASS - FOREIGN - SYMMETRY - SITE {}
        default { lappend unparsed $line }
      }
    }
    pin {
      switch -- $keyword {
        DIRECTION { dict set pins $pin direction [lindex $words 1] }
        PORT { set state port }
        END { set state macro }
        USE - SHAPE {}
        default { lappend unparsed $line }
      }
    }
    port {
      switch -- $keyword {
        LAYER { set layer [lindex $words 1] }
        RECT {
          if {[llength $words] != 5} {
            lappend unparsed $line
            continue
          }
          set corners {}
          foreach value [lrange $words 1 4] offset [concat $origin $origin] {
            lappend corners [expr {round(($value + $offset) * $dbu)}]
          }
          dict set pins $pin rectangles [linsert [dict get $pins $pin rectangles] end [list $layer {*}$corners]]
        }
        END { set state pin }
        default { lappend unparsed $line }
      }
    }
    obstruction {
      if {$keyword eq "END"} {
        set state macro
      }
    }
  }
}
if {[llength $unparsed] || [llength $macros] != 1 || ![info exists size]} {
  target "abstract" 0 "[llength $macros] macros, [llength $unparsed] unparsed lines such as [lindex $unparsed 0]"
  finish
}

# size against the die
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set lef_size [lmap value $size {expr {round($value * $dbu)}}]
target "size" [expr {$lef_size eq [list $width $height]}] \
  "abstract [lindex $size 0] by [lindex $size 1] um, die [microns $width] by [microns $height] um"

# pins against the block terminals
set terminals {}
foreach bterm [$block getBTerms] {
  set rectangles {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend rectangles [list [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
        [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    }
  }
  dict set terminals [$bterm getName] [list direction [$bterm getIoType] rectangles $rectangles]
}

proc shapes {rectangles} {
  join [lmap rectangle $rectangles {
    lassign $rectangle layer x1 y1 x2 y2
    string cat $layer " (" [microns $x1] " " [microns $y1] " " [microns $x2] " " [microns $y2] ")"
  }] ", "
}

set differing 0
set count 0
set layers {}
foreach name [lsort -unique [concat [dict keys $pins] [dict keys $terminals]]] {
  if {![dict exists $terminals $name]} {
    target "pin $name" 0 "in the abstract only"
    incr differing
    continue
  }
  if {![dict exists $pins $name]} {
    target "pin $name" 0 "in the database only"
    incr differing
    continue
  }
  set abstract [dict get $pins $name]
  set database [dict get $terminals $name]
  set abstract_rectangles [lsort [dict get $abstract rectangles]]
  set database_rectangles [lsort [dict get $database rectangles]]
  set problems {}
  if {[dict get $abstract direction] ne [dict get $database direction]} {
    lappend problems "direction [dict get $abstract direction] in the abstract, [dict get $database direction] in the database"
  }
  if {$abstract_rectangles ne $database_rectangles} {
    set only_abstract {}
    foreach rectangle $abstract_rectangles {
      if {$rectangle ni $database_rectangles} {
        lappend only_abstract $rectangle
      }
    }
    set only_database {}
    foreach rectangle $database_rectangles {
      if {$rectangle ni $abstract_rectangles} {
        lappend only_database $rectangle
      }
    }
    if {[llength $abstract_rectangles] != [llength $database_rectangles]} {
      lappend problems "[llength $abstract_rectangles] rectangles in the abstract and [llength $database_rectangles] in the database"
    }
    if {[llength $only_abstract]} {
      lappend problems "abstract only [shapes $only_abstract]"
    }
    if {[llength $only_database]} {
      lappend problems "database only [shapes $only_database]"
    }
  }
  if {[llength $problems]} {
    target "pin $name" 0 [join $problems ", "]
    incr differing
  }
  incr count [llength $abstract_rectangles]
  foreach rectangle $abstract_rectangles {
    dict incr layers [lindex $rectangle 0]
  }
}
set total [llength [lsort -unique [concat [dict keys $pins] [dict keys $terminals]]]]
target "pins" [expr {$differing == 0}] \
  "$differing of $total pins differ, [dict size $pins] in the abstract and [dict size $terminals] in the database, $count rectangles ([join [lmap {layer number} $layers {string cat $number " on " $layer}] {, }])"
finish
