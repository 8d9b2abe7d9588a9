# Hand-off views of the routed block for one corner, in a session of its own: with several corners
# loaded, OpenSTA gives every corner's timing model the slow clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set flavor [dict get {slow SS fast FF typical TT} $corner]

foreach vt {LVT RVT SLVT} {
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${flavor}_*.lib*] {
    read_liberty $file
  }
}
foreach macro {fakeregfile_128x64 fakeram7_128x64 fakeram_256x64 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $results/6_final.odb

# database, layout, abstract and netlist, all before the extraction, which drops the router's patches
if { $corner eq "slow" } {
  file copy -force $results/6_final.odb $views/molalla_pru.odb
  file copy -force $results/6_final.gds $views/molalla_pru.gds
  write_abstract_lef -bloat_occupied_layers $views/molalla_pru.lef

  # netlist without fill, taps and other physical-only cells
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set type [$master getType]
      set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] { $term getSigType }] {POWER|GROUND}]
      if { $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP} || [string match ENDCAP* $type]
           || (![llength [get_lib_cells -quiet */[$master getName]]] && ![llength $signals]) } {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $views/molalla_pru.v
}

# The technology LEF gives the cuts no resistance, so they take the kit's figures (kohm in
# setRC.tcl, ohm in the database) as sign-off's extraction does. ASAP7 has one set of extraction
# rules (one RC corner), so one SPEF serves the three corners: the slow corner's session writes it
# and the others read it, rather than three files that would differ only in their dates.
set tech [ord::get_db_tech]
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
  if { [regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> cut kohm] } {
    [$tech findLayer $cut] setResistance [expr { $kohm * 1000.0 }]
  }
}
close $rc_file
if { $corner eq "slow" } {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/molalla_pru.spef
} elseif { ![file readable $views/molalla_pru.spef] } {
  error "the slow corner's session writes molalla_pru.spef first"
}

# The model's arcs leave the port drivers out, since the chip's own drivers are timed at the top.
if { ![info exists ::env(SAMPLE_BUDGET_REVISION)] } {
  set ::env(SAMPLE_BUDGET_REVISION) A
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(VIEW_MODEL) 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The parasitics come after the constraints. Read before them, the port nets were reduced with the
# SDC's 10 fF load on them, and the model's clock-to-output tables, which add the load themselves,
# counted it twice (33 ps late at SS in release 1.0's models).
read_spef $views/molalla_pru.spef

write_timing_model -library_name molalla_pru_$corner $views/molalla_pru_$corner.lib
