package require json

set handle [open $reports/synth_stat.json r]
set stat [json::json2dict [read $handle]]
close $handle
set modules [dict get $stat modules]

# INSTANCES OF EACH MODULE
# Walk down from the top, since a module may sit under several parents.
set count [dict create "\\$top" 1]
set pending [list "\\$top"]
while {[llength $pending] > 0} {
  set parent [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict for {type number} [dict get $modules $parent num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      dict incr count "\\$type" [expr {$number * [dict get $count $parent]}]
      lappend pending "\\$type"
    }
  }
}

# OWN CELLS BY UNIT
# A unit is an RTL module, whatever the per-instance copies that the front end made of it.
set units [dict create]
dict for {name copies} $count {
  set unit [lindex [split [string trimleft $name "\\"] "$"] 0]
  foreach key {instances cells logic flops area} {
    if {![dict exists $units $unit $key]} {
      dict set units $unit $key 0
    }
  }
  dict set units $unit instances [expr {[dict get $units $unit instances] + $copies}]
  set own_cells 0
  set own_logic 0
  set own_flops 0
  dict for {type number} [dict get $modules $name num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      continue
    }
    incr own_cells $number
    if {![regexp {^(BUF|TIEHI|TIELO)} $type]} {
      incr own_logic $number
    }
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $type]} {
      incr own_flops $number
    }
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + $copies * $own_cells}]
  dict set units $unit logic [expr {[dict get $units $unit logic] + $copies * $own_logic}]
  dict set units $unit flops [expr {[dict get $units $unit flops] + $copies * $own_flops}]
  set own_area [expr {[dict get $modules $name area]}]
  dict for {type number} [dict get $modules $name num_cells_by_type] {
    if {[dict exists $modules "\\$type"]} {
      set own_area [expr {$own_area - $number * [dict get $modules "\\$type" area]}]
    }
  }
  dict set units $unit area [expr {[dict get $units $unit area] + $copies * $own_area}]
}

# TABLE
set report [open $reports/synth_units.txt w]
puts $report [format "%-18s %9s %8s %8s %8s %10s" unit instances cells logic flops area_um2]
set totals [dict create cells 0 logic 0 flops 0 area 0.0]
foreach unit [lsort [dict keys $units]] {
  set row [dict get $units $unit]
  puts $report [format "%-18s %9d %8d %8d %8d %10.1f" $unit [dict get $row instances] [dict get $row cells] \
    [dict get $row logic] [dict get $row flops] [dict get $row area]]
  foreach key {cells logic flops area} {
    dict set totals $key [expr {[dict get $totals $key] + [dict get $row $key]}]
  }
}
puts $report [format "%-18s %9s %8d %8d %8d %10.1f" total "" [dict get $totals cells] [dict get $totals logic] \
  [dict get $totals flops] [dict get $totals area]]
puts $report "\ncells count every cell, logic leaves out buffers and ties, as the size limit does."
close $report
