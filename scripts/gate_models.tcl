namespace eval gate {
  variable root [file normalize [file join [file dirname [info script]] ..]]
}

proc gate::setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc gate::run {log args} {
  if {[catch {exec {*}$args >& $log}]} {
    error "[file tail [lindex $args 0]] failed, see $log"
  }
}

proc gate::masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  return $masters
}

proc gate::drives {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
      return 1
    }
  }
  return 0
}

# taps, fillers, decaps and diodes drive nothing, so they have no model and are left out
proc gate::write_netlist {block path} {
  set physical {}
  dict for {name master} [gate::masters $block] {
    if {![$master isBlock] && ![gate::drives $master]} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $path
}

# Kit cells are built from their Liberty functions at every run. Liberty gives the clock gates only
# as a gating type, so their latch is written here.
proc gate::models {block folder} {
  variable root
  set flow_home [gate::setting FLOW_HOME /opt/orfs/flow]

  set libraries {}
  foreach file [lsort [glob -nocomplain $flow_home/platforms/asap7/lib/NLDM/asap7sc7p5t_*]] {
    if {[regexp {_(AO|INVBUF|OA|SIMPLE|SEQ)_(R|L|SL)VT_TT_} [file tail $file]]} {
      lappend libraries $file
    }
  }
  if {[llength $libraries] == 0} {
    error "no ASAP7 Liberty files under $flow_home/platforms/asap7/lib/NLDM"
  }
  set script {}
  foreach library $libraries {
    append script "read_liberty -ignore_miss_func $library; "
  }
  append script "write_verilog -noattr $folder/cells.v"
  gate::run $folder/cells.log yosys -q -p $script

  set file [open $folder/cells.v r]
  set modeled {}
  foreach {- name} [regexp -all -inline -line {^module (\S+)\(} [read $file]] {
    dict set modeled $name 1
  }
  close $file

  set gates [open $folder/clock_gates.v w]
  set files [list $folder/cells.v $folder/clock_gates.v]
  set missing {}
  dict for {name master} [gate::masters $block] {
    if {[$master isBlock]} {
      set model $root/tb/macros/$name.sv
      if {[file readable $model]} {
        lappend files $model
      } else {
        lappend missing $name
      }
    } elseif {[string match ICG* $name]} {
      puts $gates "module $name (input CLK, input ENA, input SE, output GCLK);"
      puts $gates "  reg enable_latched;"
      puts $gates "  always @(CLK or ENA or SE)"
      puts $gates "    if (!CLK)"
      puts $gates "      enable_latched = ENA | SE;"
      puts $gates "  assign GCLK = CLK & enable_latched;"
      puts $gates "endmodule"
    } elseif {![dict exists $modeled $name] && [gate::drives $master]} {
      lappend missing $name
    }
  }
  close $gates
  if {[llength $missing] > 0} {
    error "no simulation model for [join $missing {, }]"
  }
  return $files
}
