set db $::env(BUILD)/3_pdn.odb
source flow/scripts/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
  lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
  lappend options -routability_driven
}
global_placement {*}$options

write_db $::env(BUILD)/4_1_global.odb
