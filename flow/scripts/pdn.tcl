set db $::env(BUILD)/2_floorplan.odb
source flow/scripts/load.tcl

# SUPPLY NETS
source flow/scripts/supply_connect.tcl
set_voltage_domain -name CORE -power $::env(KIT_POWER_NET) -ground $::env(KIT_GROUND_NET)

# GRID
source flow/scripts/pdn_$::env(LEVEL).tcl
pdngen

foreach net [list $::env(KIT_POWER_NET) $::env(KIT_GROUND_NET)] {
  check_power_grid -net $net
}

write_db $::env(BUILD)/3_pdn.tmp.odb
