# Worst setup paths of an ECO database in ECO_INPUT_ODB, with global-route parasitics, for reading
# the paths that the change touched (make eco_probe).
source [file join [file dirname [info script]] eco_load.tcl]
estimate_parasitics -global_routing
report_port_slack "probe"
report_checks -path_delay max -group_path_count 4 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
if {[info exists ::env(ECO_PROBE_TO)]} { report_checks -path_delay max -to [get_pins $::env(ECO_PROBE_TO)] -fields {slew cap fanout input_pins} -digits 1 }
report_tns
report_wns
