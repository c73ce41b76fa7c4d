set db $::env(BUILD)/6_4_fill.odb
source flow/scripts/load.tcl

# HAND-OFF FILES
# The database is written before extraction, because the extractor re-encodes the routed wires in place, and a
# database written after it read back with shorts to the rails and tens of thousands of min-area markers.
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
write_db $::env(BUILD)/6_final.tmp.odb
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(BUILD)/6_final.spef
