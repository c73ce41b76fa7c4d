set db $::env(BUILD)/4_2_scan.odb
source flow/scripts/load.tcl
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)

# TIES AND PORT BUFFERS
# Synthesis leaves one tie cell a module, so each load gets its own tie next to it.
foreach tie [list $::env(KIT_TIE_HI) $::env(KIT_TIE_LO)] {
  repair_tie_fanout -separation $::env(PLACE_TIE_SEPARATION) [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]]
}

buffer_ports

# LEVEL PLAN
# After the port buffers, so that a level's plan edits only nets between cells and never moves a port.
set level_script flow/scripts/place_$::env(LEVEL).tcl
if {[file exists $level_script]} {
  source $level_script
}

# ELECTRICAL REPAIR
# The scan enable is held constant in both modes, and repair leaves a constant net alone, so its case
# analysis is lifted here to have its fanout to every scan flop buffered.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set stage place
source flow/scripts/timing_report.tcl

write_db $::env(BUILD)/4_place.tmp.odb
