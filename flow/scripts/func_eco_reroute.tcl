# Nets that the incremental detailed route left with violations lose all their wires, for a full reroute.
set db $::env(FUNC_ECO_REROUTE_INPUT)
source flow/scripts/load.tcl

set report [open $::env(FUNC_ECO_REROUTE_DRC)]
set names {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  lappend names $name
}
close $report

set block [ord::get_db_block]
set cleared 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "func_eco_reroute_nets $cleared"

write_db $::env(FUNC_ECO_REROUTE_OUTPUT)
