# Extraction for flow/route_repair.tcl, in a process of its own: extract_parasitics rewrites the
# wires of the database that it reads and drops the router's patches, so the route stage's own
# database must never be extracted in place.
#   RR_ODB    database written by the route stage
#   RR_RULES  the kit's extraction rules
#   RR_SPEF   SPEF to write
read_db $::env(RR_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RR_RULES)
write_spef $::env(RR_SPEF)
