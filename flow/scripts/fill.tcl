set db $::env(BUILD)/6_3_eco.odb
source flow/scripts/load.tcl

# FILL
filler_placement $::env(KIT_FILL_CELLS)
source flow/scripts/supply_connect.tcl
check_placement -verbose

write_db $::env(BUILD)/6_4_fill.tmp.odb
