set db $::env(BUILD)/5_1_cts.odb
source flow/scripts/load.tcl

# HOLD CELLS
# A level may free delay cells that the kit's list bars, for hold repair at macro pins.
if {[info exists ::env(CTS_HOLD_CELLS)] && $::env(CTS_HOLD_CELLS) ne ""} {
  unset_dont_use $::env(CTS_HOLD_CELLS)
}
set hold_options {}
if {[info exists ::env(CTS_HOLD_BUFFER_PERCENT)]} {
  set hold_options [list -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)]
}
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(CTS_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# SHIFT MODE
# The functional SDC holds scan_en low, so the chains' own paths get their hold repair here, in a
# session of the shift SDC. Setup has 5 ns in this mode and is not touched.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) {*}$hold_options -verbose
detailed_placement
check_placement -verbose

set stage cts_shift
source flow/scripts/timing_report.tcl

write_db $::env(BUILD)/5_2_shift.tmp.odb
