# Own check of the hand-off netlist view against the final database that it was written from.
#
# NETLIST_CHECK_SIDE=db      reads ODB and writes its connectivity to REPORT_DIR/db.tsv
# NETLIST_CHECK_SIDE=netlist reads the kit's LEFs and NETLIST (plain Verilog), links it, writes
#                            REPORT_DIR/netlist.tsv and compares it with db.tsv
#
# The connectivity is named by instances and pins, not by nets, so that a net's name does not count:
# each signal net is the sorted list of its instance pins and ports. Instances of physical-only cells
# (fill, taps, decaps, end caps, antenna cells: a master of such a type or with no signal pin), which
# the view leaves out, are left out of the database's side and counted by master in the report.
# Compared: the ports with their directions, every instance with its master, and every signal net's
# members. Each item prints PASS or FAIL; any FAIL, or a side that cannot be read, ends with status 1.

set side $::env(NETLIST_CHECK_SIDE)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

proc physical_only { master } {
  set type [$master getType]
  if { $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type] } {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      return 0
    }
  }
  return 1
}

# The netlist reader escapes a '/' inside a name, which the database keeps as it is, so names are
# compared with every backslash taken out, on both sides.
proc plain { name } {
  return [string map {\\ {}} $name]
}

# one line for each port, instance and net, sorted
proc dump { block path } {
  set lines {}
  set left_out [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {POWER GROUND} } {
      continue
    }
    lappend lines "port\t[plain [$bterm getName]]\t[$bterm getIoType]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [physical_only $master] } {
      dict incr left_out [$master getName]
      continue
    }
    lappend lines "instance\t[plain [$inst getName]]\t[$master getName]"
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      if { [physical_only [[$iterm getInst] getMaster]] } {
        continue
      }
      lappend members "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend members "port:[plain [$bterm getName]]"
    }
    if { [llength $members] } {
      lappend lines "net\t[join [lsort $members] { }]"
    }
  }
  set file [open $path w]
  puts $file [join [lsort $lines] \n]
  close $file
  return $left_out
}

if { $side eq "db" } {
  read_db $::env(ODB)
  set left_out [dump [ord::get_db_block] $report_dir/db.tsv]
  set file [open $report_dir/left_out.tsv w]
  dict for {master count} $left_out {
    puts $file "$master\t$count"
  }
  close $file
  puts "database side written: [file join $report_dir db.tsv]"
  exit 0
}

if { $side ne "netlist" } {
  error "NETLIST_CHECK_SIDE is db or netlist, not $side"
}

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_lef $lef_dir/$macro.lef
}
read_verilog $::env(NETLIST)
link_design molalla_pru
dump [ord::get_db_block] $report_dir/netlist.tsv

if { ![file readable $report_dir/db.tsv] } {
  puts "FAIL  database side  $report_dir/db.tsv is missing"
  exit 1
}

proc read_lines { path } {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

set failed 0
set db_lines [read_lines $report_dir/db.tsv]
set nl_lines [read_lines $report_dir/netlist.tsv]
foreach kind {port instance net} {
  set db_kind [lsearch -all -inline -glob $db_lines "$kind\t*"]
  set nl_kind [lsearch -all -inline -glob $nl_lines "$kind\t*"]
  set db_set [dict create]
  foreach line $db_kind { dict incr db_set $line }
  set nl_set [dict create]
  foreach line $nl_kind { dict incr nl_set $line }
  set only_db {}
  dict for {line count} $db_set {
    if { ![dict exists $nl_set $line] || [dict get $nl_set $line] != $count } {
      lappend only_db $line
    }
  }
  set only_nl {}
  dict for {line count} $nl_set {
    if { ![dict exists $db_set $line] || [dict get $db_set $line] != $count } {
      lappend only_nl $line
    }
  }
  set differ [expr { [llength $only_db] + [llength $only_nl] }]
  if { [llength $db_kind] == 0 } {
    puts "FAIL  ${kind}s  none on the database side"
    set failed 1
  } elseif { $differ == 0 } {
    puts "PASS  ${kind}s  [llength $nl_kind] in the netlist, [llength $db_kind] in the database, all equal"
  } else {
    puts "FAIL  ${kind}s  [llength $only_db] only in the database, [llength $only_nl] only in the netlist, of [llength $db_kind] and [llength $nl_kind]"
    foreach line [lrange $only_db 0 9] {
      puts "FAIL  $kind  database only: [string map {\t { }} $line]"
    }
    foreach line [lrange $only_nl 0 9] {
      puts "FAIL  $kind  netlist only: [string map {\t { }} $line]"
    }
    set failed 1
  }
}

set left_out {}
foreach line [read_lines $report_dir/left_out.tsv] {
  lappend left_out [join [split $line \t] " x"]
}
puts "left out of the database side as physical-only: [join $left_out {, }]"
exit $failed
