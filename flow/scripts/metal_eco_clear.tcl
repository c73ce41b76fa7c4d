# The incremental detailed route can stop on a pin of an untouched net that has no access point (DRT-1231). Such
# nets lose their wires too, so that the next attempt computes their pin access and routes them again.
set db $::env(METAL_ECO_CLEAR_INPUT)
source flow/scripts/load.tcl

set block [ord::get_db_block]
set cleared 0
foreach pin [split [string trim [exec cat $::env(METAL_ECO_CLEAR_PINS)]] "\n"] {
  set split [string last "/" $pin]
  set inst_name [string range $pin 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {"\\" ""} $inst_name]]
  }
  if {$inst eq "NULL"} {
    puts "metal_eco_clear: no instance $inst_name"
    exit 1
  }
  set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "metal_eco_clear: [$net getName] from $pin"
  incr cleared
}
puts "metal_eco_cleared_nets $cleared"

write_db $::env(METAL_ECO_CLEAR_OUTPUT)
