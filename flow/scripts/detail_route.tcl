set db $::env(BUILD)/6_1_groute.odb
source flow/scripts/load.tcl

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(REPORTS)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed $::env(ROUTE_SEED) \
  -verbose 1

check_antennas -report_file $::env(REPORTS)/route_antennas.rpt
set drc_count 0
if {[file exists $::env(REPORTS)/route_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type:} [exec cat $::env(REPORTS)/route_drc.rpt]]]
}
puts "route_drc_violations $drc_count"
set figures [open $::env(REPORTS)/route_figures.txt w]
puts $figures "route_drc_violations $drc_count"
close $figures

write_db $::env(BUILD)/6_2_route.tmp.odb
