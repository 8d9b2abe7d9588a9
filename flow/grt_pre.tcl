# The global-route stage repairs with the flow's repair_timing_helper, which takes one hold margin
# for every endpoint. Here it repairs setup alone and then hold by class (hold_repair.tcl).
source [file join [file dirname [info script]] hold_repair.tcl]
rename repair_timing_helper flow_repair_timing_helper
proc repair_timing_helper { args } {
  flow_repair_timing_helper -setup {*}$args
  hold_repair::by_class
}
