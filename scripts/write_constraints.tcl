# Constraints of one mode as sign-off reads them at one corner, written out flat. The port budgets
# count from the register nearest the mean clock arrival, which the corner decides, so each corner
# has its own file.
set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS_DIR)
set views $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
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
read_spef $views/molalla_pru.spef

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
if { $mode eq "func" && ![info exists ::env(SAMPLE_BUDGET_REVISION)] } {
  set ::env(SAMPLE_BUDGET_REVISION) A
}
read_sdc $::env(PROJECT_DIR)/constraints/$mode.sdc

write_sdc -no_timestamp -digits 6 $views/molalla_pru_${mode}_$corner.sdc
