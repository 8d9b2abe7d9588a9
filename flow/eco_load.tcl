source $::env(SCRIPTS_DIR)/load.tcl
set ::start_time [clock seconds]

proc step_done { name } {
  set peak [lindex [exec grep VmHWM /proc/[pid]/status] 1]
  puts [format "step %s done at %d s, peak memory %.1f GB" $name \
    [expr { [clock seconds] - $::start_time }] [expr { $peak / 1048576.0 }]]
}

# worst slack of each port group
proc report_port_slack { label } {
  set groups {
    sample_in from {mod_valid mod_data[*]}
    sample_out to {dac_valid dac_data[*]}
    report_in from {rpt_valid rpt_rst_n rpt_data[*]}
    report_out to {rpt_ready}
    register_in from {reg_req reg_write reg_rst_n reg_addr[*] reg_wdata[*]}
    register_out to {reg_ack reg_rdata[*]}
  }
  foreach { group side patterns } $groups {
    set line [format "%-12s %-13s" $label $group]
    foreach delay { max min } {
      set paths [find_timing_paths -$side [get_ports $patterns] -path_delay $delay -group_path_count 1]
      append line [format "  %s %8.1f ps" $delay [get_property [lindex $paths 0] slack]]
    }
    puts $line
  }
}

# database and constraints, with the tree built
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(ECO_INPUT_ODB)
set ::clock_tree_built 1
log_cmd read_sdc $::env(FLOW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] layer_rc.tcl]
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)
