# The ECO stage routes its own global route again under DROUTE_INPUT, DROUTE_OUTPUT and DROUTE_TAG.
set db $::env(BUILD)/6_1_groute.odb
set output $::env(BUILD)/6_2_route.tmp.odb
set tag route
if {[info exists ::env(DROUTE_INPUT)]} {
  set db $::env(DROUTE_INPUT)
  set output $::env(DROUTE_OUTPUT)
  set tag $::env(DROUTE_TAG)
}
source flow/scripts/load.tcl

# DETAILED ROUTE
detailed_route \
  -output_drc $::env(REPORTS)/${tag}_drc.rpt \
  -droute_end_iter $::env(ROUTE_END_ITERATION) \
  -or_seed $::env(ROUTE_SEED) \
  -verbose 1

check_antennas -report_file $::env(REPORTS)/${tag}_antennas.rpt
set drc_count 0
if {[file exists $::env(REPORTS)/${tag}_drc.rpt]} {
  set drc_count [llength [regexp -all -inline {violation type:} [exec cat $::env(REPORTS)/${tag}_drc.rpt]]]
}
puts "${tag}_drc_violations $drc_count"
set figures [open $::env(REPORTS)/${tag}_figures.txt w]
puts $figures "${tag}_drc_violations $drc_count"
close $figures

write_db $output
