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
read_spef $results/6_final.spef

# The model's arcs leave the port drivers out, since the chip's own drivers are timed at the top.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
set ::env(SAMPLE_BUDGET_REVISION) A
set ::env(VIEW_MODEL) 1
read_sdc $::env(PROJECT_DIR)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name molalla_pru_$corner $views/molalla_pru_$corner.lib

if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/molalla_pru.lef
  file copy -force $results/6_final.v $views/molalla_pru.v
  file copy -force $results/6_final.gds $views/molalla_pru.gds
  file copy -force $results/6_final.spef $views/molalla_pru.spef
  file copy -force $::env(PROJECT_DIR)/constraints/func.sdc $views/molalla_pru.sdc
}
