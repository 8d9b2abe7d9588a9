source [file join [file dirname [info script]] gate_models.tcl]

namespace eval scan {}

proc scan::describe {object} {
  if {$object eq "NULL"} {
    return "nothing"
  }
  if {[string match *dbBTerm $object]} {
    return "port [$object getName]"
  }
  set inst [$object getInst]
  return "[$inst getName] ([[$inst getMaster] getName] pin [[$object getMTerm] getName])"
}

# driver of a net through buffers and inverters, and the inversions on the way
proc scan::source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $inversions]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB|CKBUF)} $master]} {
      return [list $driver $inversions]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list NULL $inversions]
}

# chain from the scan_out gate back to scan_in, with every inversion on the way
proc scan::trace {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no net on scan_out\[$index\]"
  }
  lassign [scan::source_of [$port getNet]] gate inversions
  if {![string match *dbITerm $gate] || ![string match AND2* [[[$gate getInst] getMaster] getName]]} {
    error "scan_out\[$index\] is driven by [scan::describe $gate], not by an AND2 gate"
  }
  set tail NULL
  foreach iterm [[$gate getInst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set source [lindex [scan::source_of [$iterm getNet]] 0]
    if {[string match *dbBTerm $source] && [$source getName] eq "test_mode"} {
      continue
    }
    set tail $iterm
  }
  if {$tail eq "NULL"} {
    error "the scan_out\[$index\] gate has no tail input"
  }

  set stages {}
  set seen {}
  set net [$tail getNet]
  while {1} {
    lassign [scan::source_of $net] source count
    incr inversions $count
    if {[string match *dbBTerm $source]} {
      if {[$source getName] ne "scan_in\[$index\]"} {
        error "[llength $stages] flops back from the tail the chain reaches port [$source getName]"
      }
      break
    }
    if {![string match *dbITerm $source] || ![string match SDFH* [[[$source getInst] getMaster] getName]]
        || [[$source getMTerm] getName] ne "QN"} {
      error "[llength $stages] flops back from the tail the chain is driven by [scan::describe $source]"
    }
    set inst [$source getInst]
    if {[dict exists $seen $inst]} {
      error "the chain loops at [$inst getName]"
    }
    dict set seen $inst 1
    lappend stages $inst
    incr inversions
    set net [[$inst findITerm SI] getNet]
  }
  return [list [lreverse $stages] $inversions]
}

set results [gate::setting RESULTS_DIR $gate::root/build/flow/results/asap7/molalla_pru/base]
set odb [gate::setting ODB $results/6_final.odb]
set record [gate::setting SCAN_CHAINS [regsub {/results/} $results {/reports/}]/scan_chains.txt]
set folder [gate::setting REPORT_DIR $gate::root/build/checks/scan_shift]
set failures 0

if {[catch {
  foreach file [list $odb $record] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  file mkdir $folder
  puts "scan shift on $odb"
  read_db $odb
} message]} {
  puts "FAIL  scan shift could not run: $message"
  exit 1
}
set block [ord::get_db_block]

# order and clock of each chain as the stitch recorded them
set recorded {}
set recorded_clock {}
set file [open $record r]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+) (.+)$} $line -> index position clock name]} {
    dict lappend recorded $index $name
    dict set recorded_clock $index $clock
  }
}
close $file

# chains as wired, each against the stitch record
set chains {}
set verdict {}
set on_chain {}
set table [open $folder/chains.txt w]
for {set index 0} {$index < 16} {incr index} {
  if {[catch {scan::trace $block $index} result]} {
    dict set verdict $index $result
    continue
  }
  lassign $result stages inversions
  dict set chains $index [list [llength $stages] $inversions]
  foreach inst $stages {
    dict set on_chain $inst $index
  }
  puts $table "$index [llength $stages] $inversions"

  set names [lmap inst $stages {$inst getName}]
  if {![dict exists $recorded $index]} {
    dict set verdict $index "no order recorded for this chain in $record"
    continue
  }
  set expected [dict get $recorded $index]
  for {set position 0} {$position < max([llength $names], [llength $expected])} {incr position} {
    if {[lindex $names $position] ne [lindex $expected $position]} {
      if {$position >= [llength $names]} {
        set found "the end of the chain"
      } else {
        set found [lindex $names $position]
      }
      dict set verdict $index "stage $position is $found where the stitch recorded [lindex $expected $position]"
      break
    }
  }
}
close $table

# A gate whose SE is cut can still pass every shift, because its functional enable is an OR of
# shifted bits, so the connection itself is checked.
set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  lassign [scan::source_of [[$inst findITerm SE] getNet]] source inversions
  if {![string match *dbBTerm $source] || [$source getName] ne "scan_en" || $inversions % 2 == 1} {
    lappend closed "[$inst getName] SE from [scan::describe $source]"
  }
}
if {[llength $closed] > 0} {
  puts "FAIL  clock gates   [llength $closed] of $gates gates do not take SE from scan_en: [join $closed {, }]"
  incr failures
} else {
  puts "PASS  clock gates   $gates gates take SE from scan_en"
}

# every scan flop on one of the chains
set scan_flops 0
set off_chain {}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
      lappend off_chain [$inst getName]
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    incr plain
  }
}
if {[llength $off_chain] > 0} {
  puts "FAIL  coverage      [llength $off_chain] of $scan_flops scan flops on no traced chain, first [lindex $off_chain 0]"
  incr failures
} else {
  puts "PASS  coverage      $scan_flops scan flops, all on the 16 chains, $plain plain flops"
}

# shift simulation of the netlist
set started [clock seconds]
if {[catch {
  gate::write_netlist $block $folder/netlist.v
  set models [gate::models $block $folder]
  file delete -force $folder/obj

  # unoptimized C++ builds in a quarter of the time, and the shift runs in under a second anyway
  gate::run $folder/build.log verilator --binary --timing -j 4 --top-module scan_shift_tb --Mdir $folder/obj \
    -o scan_shift_tb --timescale 1ns/1ps --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    $gate::root/scripts/scan_shift_tb.sv $folder/netlist.v {*}$models
  set built [clock seconds]
  gate::run $folder/simulation.log $folder/obj/scan_shift_tb +chains=$folder/chains.txt \
    +verilator+rand+reset+2 +verilator+seed+7
  set finished [clock seconds]
  set file [open $folder/simulation.log r]
  set log [read $file]
  close $file
  if {![regexp -line {^shifted (\d+) cycles} $log -> cycles]} {
    error "the simulation stopped early, see $folder/simulation.log"
  }
} message]} {
  puts "FAIL  scan shift simulation could not run: $message"
  exit 1
}

set passed 0
for {set index 0} {$index < 16} {incr index} {
  set clock [expr {[dict exists $recorded_clock $index] ? [dict get $recorded_clock $index] : "-"}]
  if {![dict exists $chains $index]} {
    puts [format "FAIL  chain %-2d  %-9s %s" $index $clock [dict get $verdict $index]]
    incr failures
    continue
  }
  lassign [dict get $chains $index] length inversions
  set polarity [expr {$inversions % 2 ? "inverting" : "true"}]
  if {![regexp -line "^chain $index checked (\\d+) wrong (\\d+) first (-?\\d+)" $log -> checked wrong first]} {
    set checked 0
  }
  set figure [format "%-8s %4d flops, %-9s" $clock $length $polarity]
  if {$checked == 0} {
    puts [format "FAIL  chain %-2d  %s no bits came out" $index $figure]
    incr failures
  } elseif {$wrong > 0} {
    puts [format "FAIL  chain %-2d  %s %d of %d bits wrong, first at shift %d" $index $figure $wrong $checked $first]
    incr failures
  } elseif {[dict exists $verdict $index]} {
    puts [format "FAIL  chain %-2d  %s %d bits out after %d shifts, but %s" $index $figure $checked $length \
      [dict get $verdict $index]]
    incr failures
  } else {
    puts [format "PASS  chain %-2d  %s %d bits out after %d shifts" $index $figure $checked $length]
    incr passed
  }
}

puts [format "scan shift: %d of 16 chains pass, %d shifts, built in %d s, simulated in %d s" \
  $passed $cycles [expr {$built - $started}] [expr {$finished - $built}]]
if {$failures > 0} {
  exit 1
}
