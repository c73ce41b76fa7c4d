# One session a mode on the rerouted database, timed at SS and FF on its own extraction.
set mode $::env(ECO_MODE)
set db $::env(ECO_INPUT)
source flow/scripts/load.tcl

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_SDC)
} else {
  read_sdc $::env(FLOW_SHIFT_SDC)
}
extract_for_timing $::env(BUILD)/6_3_eco_check_${mode}_$::env(ECO_ROUND).spef
set stage eco_check_${mode}_$::env(ECO_ROUND)
set parasitics extracted
source flow/scripts/timing_report.tcl

# VERDICT
# Setup counts in the functional mode only: shift runs at 5 ns, where sign-off still times it.
set misses {}
foreach check_corner $corners {
  set hold [sta::worst_slack -min -corner $check_corner]
  set setup [sta::worst_slack -max -corner $check_corner]
  if {$hold < $::env(ECO_HOLD_TARGET)} {
    lappend misses [format "hold %.1f ps at %s" $hold $check_corner]
  }
  if {$setup < $::env(ECO_SETUP_TARGET)} {
    lappend misses [format "setup %.1f ps at %s" $setup $check_corner]
  }
}
set slew_misses [sta::max_slew_violation_count]
if {$slew_misses} {
  lappend misses "$slew_misses slew misses"
}
if {[llength $misses]} {
  puts "ECO CHECK FAIL $mode round $::env(ECO_ROUND): [join $misses {, }]"
  exit 1
}
puts "ECO CHECK PASS $mode round $::env(ECO_ROUND)"
