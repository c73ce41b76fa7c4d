# LIMITS
# Insertion, skew and offset limits of the specification's clock section, in ps. clk_core skew is shared
# between the levels, and its insertion at partition registers counts through the hierarchy.
set skew_limit [dict create bow_slice {clk_core 40} pisgah_bow {clk_core 60}]
set default_skew_limit 80.0
set insertion_limit 350.0
set hierarchy_skew_limit [dict create clk_core 100.0]
set hierarchy_insertion_limit [dict create clk_core 600.0]
set offset_tolerance 15.0

set level $::env(LEVEL)
set out $::env(MEASURE_OUT)
file mkdir $out
set failed 0
set lines {}

proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

proc item {name passed detail} {
  global failed
  say [format "%-5s %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    set failed 1
  }
}

proc finish {} {
  global out corner lines failed
  set handle [open $out/clock_$corner.txt w]
  puts $handle [join $lines "\n"]
  close $handle
  exit $failed
}

# A pattern of the schedule matches whole pin names, with * and ? as the only wildcards, because the
# names hold brackets.
proc glob_regexp {pattern} {
  set text ""
  foreach char [split $pattern ""] {
    if {$char eq "*"} {
      append text ".*"
    } elseif {$char eq "?"} {
      append text "."
    } elseif {[string is alnum $char] || $char eq "_"} {
      append text $char
    } else {
      append text "\\$char"
    }
  }
  return "^$text\$"
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# DATABASE AND LIBERTY OF ONE CORNER
# A bad input under tests/cases is a DEF read with the kit's LEFs and its own.
if {[info exists ::env(CHECK_DEF)]} {
  source flow/scripts/load.tcl
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(CHECK_LEFS)] {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  source $::env(KIT_RC)
  set source_name $::env(CHECK_DEF)
} else {
  set db $::env(MEASURE_DB)
  source flow/scripts/load.tcl
  set source_name $db
}
say "clock figures of $level on $source_name at $corner"

# CLOCKS AND PARASITICS
# Clocks are propagated as after the tree. The SDC's derates stay, so arrivals are late arrivals.
set ::clock_tree_built 1
read_sdc $::env(MEASURE_SDC)
# A corner's own SPEF where the level has one, else the final extraction that every corner shares.
set spef [file rootname $source_name]_$corner.spef
if {![file exists $spef] && [file exists [file rootname $source_name].spef]} {
  set spef [file rootname $source_name].spef
}
if {[file exists $spef]} {
  read_spef $spef
  say "parasitics: $spef"
} else {
  # Clock wires are estimated on the tree's own layer, as the flow does after the tree.
  if {![info exists ::env(CTS_WIRE_LAYER)]} {
    item parasitics 0 "no $spef, and CTS_WIRE_LAYER is unset, so clock wires cannot be estimated"
    finish
  }
  set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
  estimate_parasitics -placement
  say "parasitics: estimated from placement with clock wires on $::env(CTS_WIRE_LAYER) (no $spef)"
}

# SKEW SCHEDULE
# One row a group: group,clock,pins,target_ps, with the pins as space-separated patterns.
set groups {}
set schedule_file $::env(MEASURE_SKEW_SCHEDULE)
if {$schedule_file ne ""} {
  if {![file exists $schedule_file]} {
    item schedule 0 "$schedule_file is missing"
    finish
  }
  set handle [open $schedule_file r]
  set header [string trim [gets $handle]]
  if {$header ne "group,clock,pins,target_ps"} {
    item schedule 0 "$schedule_file starts with '$header', not group,clock,pins,target_ps"
    finish
  }
  while {[gets $handle row] >= 0} {
    set row [string trim $row]
    if {$row eq "" || [string index $row 0] eq "#"} {
      continue
    }
    set fields [split $row ","]
    if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
      item schedule 0 "$schedule_file: row '$row' is not group,clock,pins,target_ps"
      finish
    }
    lassign $fields group clock patterns target
    set regexps {}
    foreach pattern $patterns {
      lappend regexps [glob_regexp $pattern]
    }
    dict set groups $group [dict create clock $clock patterns $patterns regexps $regexps target $target]
  }
  close $handle
  say "skew schedule: $schedule_file, [dict size $groups] groups"
}

# PARTITION INSERTION
# At the top, each partition's clock pins count with the insertion that the partition's own run measured
# from its port at the same corner.
set partition_masters [split $::env(MEASURE_PARTITIONS)]
set partition_clocks [split $::env(MEASURE_PARTITION_CLOCKS)]
set partition_insertion {}
set partition_cells {}
foreach inst [get_cells *] {
  if {[lsearch -exact $partition_masters [get_property $inst ref_name]] >= 0} {
    lappend partition_cells $inst
  }
}
if {[llength $partition_cells]} {
  set partition_report $::env(MEASURE_PARTITION_REPORTS)/clock_$corner.txt
  if {![file exists $partition_report]} {
    item partition_insertion 0 "$partition_report is missing, so the hierarchy cannot be measured"
    finish
  }
  set handle [open $partition_report r]
  foreach row [split [read $handle] "\n"] {
    if {[regexp {^FIGURE (\S+)_insertion_(min|mean|max)_ps_\S+ (\S+)$} $row -> clock kind value]} {
      dict set partition_insertion $clock $kind $value
    }
  }
  close $handle
  set handle [open $partition_report r]
  say "partition insertion: $partition_report, [gets $handle]"
  close $handle
  foreach clock $partition_clocks {
    if {![dict exists $partition_insertion $clock max]} {
      item partition_insertion 0 "$partition_report gives no insertion of $clock"
      finish
    }
  }
}

# SINKS
# A sink is a clock pin of a register, a macro or a partition whose cell passes no clock on: clock gates,
# buffers and muxes carry the clock to an output and are part of the tree.
set sinks {}
set partition_pins {}
set passes_clock {}
foreach pin [get_pins -hierarchical * -filter "direction==input"] {
  set inst [get_cells -of_objects $pin]
  set inst_name [get_full_name $inst]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    continue
  }
  if {[lsearch -exact $partition_cells $inst] >= 0} {
    set port [get_property $pin lib_pin_name]
    if {[lsearch -exact $partition_clocks $port] >= 0} {
      lappend partition_pins [list $pin $port]
    }
    continue
  }
  if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
    continue
  }
  if {![dict exists $passes_clock $inst_name]} {
    set passes 0
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      if {[llength [get_property $output clocks]]} {
        set passes 1
      }
    }
    dict set passes_clock $inst_name $passes
  }
  if {![dict get $passes_clock $inst_name]} {
    lappend sinks $pin
  }
}

# A partition without a timing view passes no clock to its pins, which would leave it out unseen.
set seen {}
foreach entry $partition_pins {
  lappend seen [get_full_name [lindex $entry 0]]
}
foreach inst $partition_cells {
  foreach port $partition_clocks {
    set pin [get_pins -quiet [get_full_name $inst]/$port]
    if {[llength $pin] && [llength [get_nets -quiet -of_objects $pin]] \
          && [lsearch -exact $seen [get_full_name $pin]] < 0} {
      item partition_clocks 0 "no clock arrives at [get_full_name $pin]"
    }
  }
}

# ARRIVALS BY DOMAIN
# A sink of a scheduled group counts with its target taken off, so skew is what lies beyond the schedule.
set domains {}
set group_pins {}
foreach pin $sinks {
  set name [string map {"\\" ""} [get_full_name $pin]]
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set clock_name [get_name $clock]
    set offset 0.0
    set owner ""
    dict for {group entry} $groups {
      if {[dict get $entry clock] ne $clock_name} {
        continue
      }
      foreach regexp [dict get $entry regexps] {
        if {[regexp -- $regexp $name]} {
          if {$owner ne ""} {
            item schedule 0 "$name is in groups $owner and $group"
          }
          set owner $group
          set offset [dict get $entry target]
          dict lappend group_pins $group [list $name $arrival]
          break
        }
      }
    }
    dict lappend domains $clock_name [list $name $arrival $offset $owner]
  }
}
foreach entry $partition_pins {
  lassign $entry pin port
  set name [string map {"\\" ""} [get_full_name $pin]]
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    dict lappend domains [get_name $clock] [list $name $arrival 0.0 partition $port]
  }
}

# PER DOMAIN
foreach clock_name [lsort [dict keys $domains]] {
  set own {}
  set level_values {}
  set hierarchy_values {}
  set unscheduled {}
  set partition_arrivals {}
  set partition_ports {}
  foreach sink [dict get $domains $clock_name] {
    lassign $sink name arrival offset owner port
    if {$owner eq "partition"} {
      set inserted [dict get $partition_insertion $port]
      set mean_arrival [expr {$arrival + [dict get $inserted mean]}]
      lappend level_values $mean_arrival
      lappend unscheduled $mean_arrival
      lappend hierarchy_values [expr {$arrival + [dict get $inserted min]}]
      lappend hierarchy_values [expr {$arrival + [dict get $inserted max]}]
      lappend partition_arrivals [expr {$arrival + [dict get $inserted max]}]
      lappend partition_ports $port
      say [format "  %-40s pin %.1f ps, partition %s %.1f to %.1f ps" $name $arrival $port \
             [dict get $inserted min] [dict get $inserted max]]
      continue
    }
    lappend own $arrival
    lappend level_values [expr {$arrival - $offset}]
    lappend hierarchy_values [expr {$arrival - $offset}]
    if {$owner eq ""} {
      lappend unscheduled $arrival
    }
  }
  dict set reference $clock_name [expr {[llength $unscheduled] ? [mean $unscheduled] : ""}]

  set limit $default_skew_limit
  if {[dict exists $skew_limit $level $clock_name]} {
    set limit [dict get $skew_limit $level $clock_name]
  }
  if {[llength $own]} {
    set insertion [tcl::mathfunc::max {*}$own]
    say [format "FIGURE %s_sinks_%s %d" $clock_name $corner [llength $own]]
    say [format "FIGURE %s_insertion_min_ps_%s %.1f" $clock_name $corner [tcl::mathfunc::min {*}$own]]
    say [format "FIGURE %s_insertion_mean_ps_%s %.1f" $clock_name $corner [mean $own]]
    say [format "FIGURE %s_insertion_max_ps_%s %.1f" $clock_name $corner $insertion]
    item "${clock_name}_insertion" [expr {$insertion <= $insertion_limit}] \
      [format "%.1f ps at the latest of %d sinks (at most %.0f)" $insertion [llength $own] $insertion_limit]
  }
  set skew [spread $level_values]
  say [format "FIGURE %s_skew_ps_%s %.1f" $clock_name $corner $skew]
  item "${clock_name}_skew" [expr {$skew <= $limit}] \
    [format "%.1f ps over %d sinks beyond the schedule (at most %.0f)" $skew [llength $level_values] $limit]

  # THROUGH THE HIERARCHY
  if {[llength $partition_arrivals]} {
    set port [lindex $partition_ports 0]
    set hierarchy_limit $default_skew_limit
    if {[dict exists $hierarchy_skew_limit $port]} {
      set hierarchy_limit [dict get $hierarchy_skew_limit $port]
    }
    set latest_limit $insertion_limit
    if {[dict exists $hierarchy_insertion_limit $port]} {
      set latest_limit [dict get $hierarchy_insertion_limit $port]
    }
    set latest [tcl::mathfunc::max {*}$partition_arrivals]
    set flat_skew [spread $hierarchy_values]
    say [format "FIGURE %s_hierarchy_insertion_ps_%s %.1f" $clock_name $corner $latest]
    say [format "FIGURE %s_hierarchy_skew_ps_%s %.1f" $clock_name $corner $flat_skew]
    item "${clock_name}_hierarchy_insertion" [expr {$latest <= $latest_limit}] \
      [format "%.1f ps at the latest partition register (at most %.0f)" $latest $latest_limit]
    item "${clock_name}_hierarchy_skew" [expr {$flat_skew <= $hierarchy_limit}] \
      [format "%.1f ps from the top's sinks to every partition register (at most %.0f)" $flat_skew $hierarchy_limit]
  }
}

# SCHEDULED OFFSETS
# A pin's offset is its arrival less the mean of its domain's unscheduled sinks, and every pin of a group must
# lie within the tolerance of the group's target. The group's mean is reported beside the pins.
dict for {group entry} $groups {
  set clock_name [dict get $entry clock]
  set target [dict get $entry target]
  set pins {}
  if {[dict exists $group_pins $group]} {
    set pins [dict get $group_pins $group]
  }
  if {![llength $pins]} {
    item "offset_$group" 0 "no sink of $clock_name matches [dict get $entry patterns]"
    continue
  }
  set base [dict get $reference $clock_name]
  if {$base eq ""} {
    item "offset_$group" 0 "$clock_name has no unscheduled sink to measure the offset from"
    continue
  }
  set offsets {}
  set worst ""
  set misses 0
  foreach pin [lsort -index 0 $pins] {
    lassign $pin name arrival
    set offset [expr {$arrival - $base}]
    lappend offsets $offset
    set error [expr {abs($offset - $target)}]
    if {$worst eq "" || $error > abs([lindex $worst 1] - $target)} {
      set worst [list $name $offset]
    }
    set beyond ""
    if {$error > $offset_tolerance} {
      incr misses
      set beyond [format ", %.1f ps beyond the tolerance" [expr {$error - $offset_tolerance}]]
    }
    say [format "  %-44s offset %.1f ps%s" $name $offset $beyond]
  }
  say [format "FIGURE offset_%s_ps_%s %.1f" $group $corner [mean $offsets]]
  say [format "FIGURE offset_%s_worst_ps_%s %.1f" $group $corner [lindex $worst 1]]
  set detail [format "%.1f ps against a target of %.1f over %d sinks, %d beyond %.0f ps, worst at %s" \
    [lindex $worst 1] $target [llength $pins] $misses $offset_tolerance [lindex $worst 0]]
  append detail [format ", pins %.1f to %.1f ps, mean %.1f ps" [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
  item "offset_$group" [expr {$misses == 0}] $detail
}

if {![dict size $domains]} {
  item clocks 0 "no clock reaches a sink"
}
finish
