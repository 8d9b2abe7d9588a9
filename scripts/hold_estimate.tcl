# Hold slack at every timing endpoint of a database before detailed routing, at one corner, with
# the flow's global-route parasitic estimate (or the placement estimate where no global route is
# stored), in the sign-off constraints of one mode. Writes a table "endpoint<TAB>slack_ps" that
# scripts/hold_margin.py sets against sign-off's routed slack of the same endpoints.
#   ODB      database (5_1_grt.odb of a flow run)
#   MODE     func or shift
#   CORNER   fast, slow or typical (default fast)
#   OUT      output table
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { error "$name is not set" }
  return $default
}
set project [file dirname [file dirname [file normalize [info script]]]]
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7
set corner [setting CORNER fast]
set tag [dict get {slow SS fast FF typical TT} $corner]
set mode [setting MODE]
set odb [setting ODB]
set out [setting OUT]

read_db $odb
suppress_message STA 1212
foreach flavor {L R SL} {
  foreach family {AO_%sVT_%s_nldm_211120.lib.gz INVBUF_%sVT_%s_nldm_220122.lib.gz OA_%sVT_%s_nldm_211120.lib.gz
                  SEQ_%sVT_%s_nldm_220123.lib SIMPLE_%sVT_%s_nldm_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $family $flavor $tag]
  }
}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set memories [[$inst getMaster] getName] 1 }
}
foreach memory [dict keys $memories] { read_liberty $platform/lib/NLDM/$memory.lib }

set ::env(SIGNOFF_MODE) $mode
set ::env(SAMPLE_BUDGET_REVISION) A
set ::clock_tree_built 1
read_sdc $project/constraints/$mode.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set source "global route"
} else {
  estimate_parasitics -placement
  set source "placement"
}
set_cmd_units -time ps
set file [open $out w]
puts $file "# hold slack at $corner ($tag), mode $mode, parasitics: $source estimate, database $odb"
set count 0
foreach pin [concat [get_pins -of_objects [all_registers] -filter "direction == input"] [all_outputs]] {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} { continue }
  puts $file "[get_full_name $pin]\t$slack"
  incr count
}
close $file
if {$count == 0} { error "no endpoint with a hold slack" }
puts "hold_estimate: $count endpoints written to $out ($source estimate)"
