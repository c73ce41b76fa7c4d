set db $::env(BUILD)/6_4_eco.odb
source flow/scripts/load.tcl

# HAND-OFF FILES
write_def $::env(BUILD)/6_final.def
write_verilog $::env(BUILD)/6_final.v
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(BUILD)/6_final.spef

write_db $::env(BUILD)/6_final.tmp.odb
