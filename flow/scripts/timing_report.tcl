# OCV
# Sign-off derates cells and nets by 5% early and late, and uncertainty comes from the SDC.
set derate $::env(PLACE_OCV_DERATE)
set_timing_derate -early [expr {1.0 - $derate}]
set_timing_derate -late [expr {1.0 + $derate}]

# PARASITICS
# Placement estimates, global-route estimates, or the extracted SPEF that the stage has read.
if {![info exists parasitics]} {
  set parasitics placement
}
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
  estimate_parasitics -global_routing
}

# PATHS
set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/${stage}_setup_ends.rpt
report_clock_min_period > $reports/${stage}_period.rpt

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set core [$block getCoreArea]
set figures [open $reports/${stage}_figures.txt w]
puts $figures [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $figures [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $figures [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $figures [format "setup_violations %d" [sta::endpoint_violation_count max]]
puts $figures [format "hold_violations %d" [sta::endpoint_violation_count min]]
puts $figures [format "cells %d" $cells]
puts $figures [format "cell_area_um2 %.1f" $cell_area]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * $cell_area * $dbu * $dbu / ([$core dx] * double([$core dy]))}]]
if {[llength $corners] > 1} {
  foreach report_corner $corners {
    puts $figures [format "setup_wns_ps_%s %.1f" $report_corner [sta::worst_slack -max -corner $report_corner]]
    puts $figures [format "hold_wns_ps_%s %.1f" $report_corner [sta::worst_slack -min -corner $report_corner]]
  }
}
close $figures
puts [exec cat $reports/${stage}_figures.txt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

