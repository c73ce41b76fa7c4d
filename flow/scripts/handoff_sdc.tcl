set db $::env(BUILD)/6_final.odb
source flow/scripts/load.tcl
set mode $::env(HANDOFF_MODE)
set reports $::env(REPORTS)

# PARASITICS AND COMMITTED CONSTRAINTS
# The SDC is read after the parasitics, as sign-off reads it, so that at_mean_arrival measures the routed tree.
# SS and FF are loaded together, so it picks the register nearest the mean at both and one file serves both
# corners. A session of one corner picks another register of the same tree.
foreach scene $corners {
  read_spef -corner $scene $::env(BUILD)/6_final.spef
}
set ::clock_tree_built 1
set source_sdc constraints/$::env(LEVEL).$mode.sdc
read_sdc $source_sdc

set figures_file $reports/handoff_${mode}_source.txt
source flow/scripts/handoff_sdc_figures.tcl

set raw_sdc $reports/handoff_${mode}_write_sdc.sdc
write_sdc -no_timestamp $raw_sdc

# COMMANDS OF A FILE
# Each top-level command with the comment lines above it. A command right below another, with no blank line
# between them, shares its comment.
proc file_commands {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set found {}
  set comment {}
  set command ""
  set after_command 0
  foreach line $lines {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        set comment {}
        set after_command 0
        continue
      }
      if {[string index [string trimleft $line] 0] eq "#"} {
        if {$after_command} {
          set comment {}
          set after_command 0
        }
        lappend comment [string trim $line]
        continue
      }
    }
    append command $line "\n"
    if {[info complete $command]} {
      lappend found [list $comment [string trim $command]]
      set command ""
      set after_command 1
    }
  }
  return $found
}

# COMMANDS WITH REASONS
# write_sdc drops every comment and merges exceptions that share their other ends (the top's false hold paths
# to the scan D pins and to the synchronizers become one). So the case analysis and the exceptions of the
# committed SDC are run again with a recorder in place of each command, which keeps every call apart with its
# objects resolved to names, and the hand-off writes them with their comments.
set recorded_commands {set_case_analysis set_false_path set_max_delay set_min_delay set_multicycle_path}
set object_kinds {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}

proc resolve {objects} {
  set groups [dict create]
  foreach object $objects {
    if {![regexp {_p_(\w+)$} $object -> type] || ![dict exists $::object_kinds $type]} {
      error "'$object' is not an object that the hand-off SDC can name"
    }
    set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
    if {[regexp {[\s\{\}\\]} $name]} {
      error "'$name' cannot be written inside braces"
    }
    dict lappend groups [dict get $::object_kinds $type] $name
  }
  return $groups
}

proc is_objects {word} {
  return [expr {[llength $word] > 0 && [regexp {_p_\w+$} [lindex $word 0]]}]
}

proc record {command args} {
  set words {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    set word [lindex $args $i]
    if {[string index $word 0] eq "-" && [is_objects [lindex $args $i+1]]} {
      incr i
      lappend words [list objects $word [resolve [lindex $args $i]]]
    } elseif {[is_objects $word]} {
      lappend words [list objects "" [resolve $word]]
    } else {
      lappend words [list literal "" $word]
    }
  }
  lappend ::calls [list $::call_comment $command $words]
}

# The calls of the given commands, each as {comment command words}.
proc recorded_calls {commands} {
  set ::calls {}
  foreach command $::recorded_commands {
    rename ::$command ::handoff_$command
    proc ::$command {args} "record $command {*}\$args"
  }
  try {
    foreach entry $commands {
      lassign $entry ::call_comment text
      if {[regexp "\\m([join $::recorded_commands |])\\M" $text]} {
        uplevel #0 $text
      }
    }
  } finally {
    foreach command $::recorded_commands {
      rename ::$command {}
      rename ::handoff_$command ::$command
    }
  }
  return $::calls
}

set source_calls [recorded_calls [file_commands $source_sdc]]
set raw_commands [file_commands $raw_sdc]
set raw_calls [recorded_calls $raw_commands]

# RECORDED CALLS AGAINST WRITE_SDC
# Each call as the set of its single-object paths, with numbers as numbers. The recorded calls must give
# exactly the paths that write_sdc holds.
proc flatten {command words} {
  set literals {}
  set combinations {{}}
  foreach word $words {
    lassign $word type option value
    if {$type eq "literal"} {
      lappend literals [expr {[string is double -strict $value] ? double($value) : $value}]
      continue
    }
    set next {}
    foreach combination $combinations {
      dict for {kind names} $value {
        foreach name $names {
          lappend next [concat $combination [list "$option $kind $name"]]
        }
      }
    }
    set combinations $next
  }
  set key "$command [lsort $literals]"
  return [lmap combination $combinations {concat [list $key] [lsort $combination]}]
}

proc flat_set {calls} {
  set paths {}
  foreach call $calls {
    lappend paths {*}[flatten {*}[lrange $call 1 2]]
  }
  return [lsort -unique $paths]
}

set missing 0
foreach path [flat_set $raw_calls] {
  if {![info exists covered($path)]} {
    set covered($path) 0
  }
}
foreach path [flat_set $source_calls] {
  if {![info exists covered($path)]} {
    puts "HANDOFF SDC ERROR the committed SDC gives '$path', which write_sdc does not hold"
    incr missing
    continue
  }
  set covered($path) 1
}
foreach path [array names covered] {
  if {!$covered($path)} {
    puts "HANDOFF SDC ERROR write_sdc holds '$path', which no recorded command of $source_sdc gives"
    incr missing
  }
}
if {$missing} {
  exit 1
}

# WRITING
# A long list starts on a line of its own and runs on in lines of about 100 characters.
proc objects_text {groups} {
  set parts {}
  dict for {kind names} $groups {
    set names [lsort -dictionary $names]
    if {[string length [join $names]] <= 60} {
      lappend parts "\[$kind \{[join $names]\}\]"
      continue
    }
    set line ""
    set lines {}
    foreach name $names {
      if {$line ne "" && [string length "$line $name"] > 100} {
        lappend lines $line
        set line $name
      } else {
        set line [string trimleft "$line $name"]
      }
    }
    lappend lines $line
    lappend parts "\[$kind \{ \\\n    [join $lines " \\\n    "]\}\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts { }]\]"
}

proc call_text {command words} {
  set text $command
  foreach word $words {
    lassign $word type option value
    if {$type eq "literal"} {
      append text " $value"
    } else {
      append text [string trimright " $option"] " " [objects_text $value]
    }
  }
  return $text
}

# The comment of each call, less the source's section labels, wherever it changes.
proc calls_text {calls} {
  set lines {}
  set previous ""
  foreach call $calls {
    lassign $call comment command words
    set reason [lsearch -all -inline -not -regexp $comment {^#[A-Z0-9 ,/-]+$}]
    if {$reason ne $previous} {
      if {[llength $lines]} {
        lappend lines ""
      }
      lappend lines {*}$reason
      set previous $reason
    }
    lappend lines [call_text $command $words]
  }
  return $lines
}

set sections {
  CLOCKS {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
    set_propagated_clock}
  MODE {set_case_analysis}
  DERATES {set_timing_derate}
  {DRIVERS AND LOADS} {set_driving_cell set_load set_input_transition}
  {PORT DELAYS} {set_input_delay set_output_delay}
  EXCEPTIONS {set_false_path set_max_delay set_min_delay set_multicycle_path}
  {DESIGN RULES} {set_max_transition set_max_capacitance set_max_fanout}
}
set design ""
foreach {section commands} $sections {
  set groups($section) [dict create]
}
foreach entry $raw_commands {
  set text [lindex $entry 1]
  regexp {^\S+} $text command
  if {$command eq "current_design"} {
    set design $text
    continue
  }
  set placed 0
  foreach {section commands} $sections {
    if {$command in $commands} {
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts "HANDOFF SDC ERROR write_sdc wrote $command, which no section of the hand-off SDC takes"
    exit 1
  }
  # Commands on one port each are gathered into one command a setting, and repeats are dropped.
  if {[regexp {^(.*) \[get_ports \{([^\s\{\}]+)\}\]$} $text -> head port]} {
    dict lappend groups($section) $head $port
  } else {
    dict set groups($section) $text {}
  }
}

set output [open $reports/handoff_${mode}.sdc w]
puts $output $design
puts $output "set_units -time [sta::unit_scale_abbreviation time]s -capacitance [sta::unit_scale_abbreviation capacitance]F"
foreach {section commands} $sections {
  set lines {}
  if {$section eq "MODE"} {
    set lines [calls_text [lsearch -all -inline -index 1 $source_calls set_case_analysis]]
  } elseif {$section eq "EXCEPTIONS"} {
    set lines [calls_text [lsearch -all -inline -index 1 -not $source_calls set_case_analysis]]
  } else {
    # Port delays go by command, clock and side, the rest in write_sdc's order.
    set order {}
    foreach head [dict keys $groups($section)] {
      set key [llength $order]
      if {$section eq "PORT DELAYS"
          && [regexp {^(\S+) (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) } $head -> command value clock side]} {
        set key "$command $clock $side $value"
      }
      lappend order [list $key $head]
    }
    foreach entry [lsort -dictionary -index 0 $order] {
      set head [lindex $entry 1]
      set ports [dict get $groups($section) $head]
      if {[llength $ports]} {
        lappend lines "$head [objects_text [dict create get_ports [lsort -unique $ports]]]"
      } else {
        lappend lines $head
      }
    }
  }
  if {![llength $lines]} {
    continue
  }
  puts $output "\n# $section"
  if {$section eq "PORT DELAYS"} {
    puts $output "# Each delay counts from the clock pin of the register that at_mean_arrival chose on this layout, the"
    puts $output "# one nearest its clock's mean arrival at SS and FF together."
  }
  puts $output [join $lines "\n"]
}
close $output
puts "HANDOFF SDC $reports/handoff_${mode}.sdc from $source_sdc: [llength $source_calls] commands with reasons"
