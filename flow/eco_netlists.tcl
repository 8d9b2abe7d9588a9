# Netlists of a functional ECO as yosys JSON, for scripts/eco_patch.py: the start's final netlist
# (ECO_START/6_final.v) and the patched RTL's synthesis (ECO_SYNTH), flattened, with the kit's cells
# as black boxes (ECO_TOOLS/cells.v, from scripts/eco_liberty.py), and the synthesis's units before
# flattening, from which the patch takes the units that synthesis kept.
yosys -import
foreach name { ECO_TOOLS ECO_START ECO_SYNTH ECO_OUT } {
  if { ![info exists ::env($name)] } {
    error "eco_netlists.tcl needs $name"
  }
}
read_verilog -lib $::env(ECO_TOOLS)/cells.v
read_verilog $::env(ECO_SYNTH)
hierarchy -top molalla_pru
write_json $::env(ECO_OUT)/eco_synthesized_units.json
setattr -mod -unset keep_hierarchy *
flatten
write_json $::env(ECO_OUT)/eco_synthesized.json
design -reset
read_verilog -lib $::env(ECO_TOOLS)/cells.v
read_verilog $::env(ECO_START)/6_final.v
hierarchy -top molalla_pru
write_json $::env(ECO_OUT)/eco_routed.json
