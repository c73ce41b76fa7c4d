set db $::env(BUILD)/2_2_scan.odb
source flow/scripts/load.tcl

# OUTLINE AND MACROS
source flow/scripts/floorplan_$::env(LEVEL).tcl

# TRACKS
source $::env(KIT_TRACKS)

# TAPS
tapcell \
  -distance $::env(KIT_TAP_DISTANCE) \
  -tapcell_master $::env(KIT_TAP_CELL) \
  -endcap_master $::env(KIT_TAP_CELL)

# PLACED REGISTERS
# A level may place groups of registers by script once the taps stand.
set level_script flow/scripts/floorplan_$::env(LEVEL)_registers.tcl
if {[file exists $level_script]} {
  source $level_script
}

# FIGURES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "die um         %.3f x %.3f (height / width %.3f)" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] [expr {double([$die dy]) / [$die dx]}]]
puts $report [format "core um        %.3f x %.3f at (%.3f %.3f)" [expr {[$core dx] / double($dbu)}] \
  [expr {[$core dy] / double($dbu)}] [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}]]
puts $report [format "rows           %d" [llength [$block getRows]]]
puts $report [format "cells          %d, %.1f um2" $cells $cell_area]
puts $report [format "taps           %.1f um2" $tap_area]
puts $report [format "macros         %.1f um2" $macro_area]
puts $report [format "utilization    %.1f%% of the free core by cells, %.1f%% with taps" \
  [expr {100 * $cell_area / ($core_area - $macro_area)}] \
  [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]]
close $report
puts [exec cat $::env(REPORTS)/floorplan.txt]

write_db $::env(BUILD)/2_3_floorplan.odb
