# CLOCK TRIM ON THE ROUTED DATABASE
# The tree stage builds and schedules the tree on placement estimates, which put clk_core leaves up to 50 ps
# away from where the routed, extracted tree has them (the deskew macros' read clocks behind the schedule's
# BUFx2 arrived 50 ps late). This session runs after the ECO round's repairs, on the round's extracted
# parasitics, and trims the leaves of one clock at the slow corner until its sinks, less their scheduled
# targets, lie within a window:
# - a macro sink above the window's top is moved earlier by another master on its leaf's driver (a leaf
#   buffer of its own, or the schedule's buffer in front of the pin), or else on the driver above that;
# - a register or macro leaf below the window's bottom gets a buffer of its leaf cell between its leaf buffer
#   and its sinks, and the leaf buffer, which then drives that buffer alone, is sized to the delay that the
#   leaf lacks;
# - a partition clock pin below the bottom is first given another master on a buffer of its own that drives
#   it alone, and else gets a buffer of its own beside the pin.
# Resizing keeps every net's extracted wires, so its effect is timed exactly; a leaf net that gets a new
# driver loses its extracted network and keeps its extracted wire capacitance as a lumped load.
# The partition pins count with the partition's mean insertion at their clock port, as the project's clock
# figures count them. Every change is made in the routed database's placement and the stage's reroute takes
# it on; the round's check then times both modes on the rerouted database.
set mode clock
set db $::env(ECO_INPUT)
source flow/scripts/load.tcl

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) \
  -clock $::env(CTS_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER)
set_global_routing_layer_adjustment $::env(ROUTE_BOTTOM_LAYER)-$::env(ROUTE_TOP_LAYER) $::env(ROUTE_ADJUSTMENT)
extract_for_timing $::env(BUILD)/6_3_eco_clock_input.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trim_clock $::env(ECO_CLOCK_TRIM_CLOCK)
set window $::env(ECO_CLOCK_WINDOW)
set insertion_limit $::env(ECO_CLOCK_INSERTION_LIMIT)
set trim_masters $::env(ECO_CLOCK_TRIM_MASTERS)
set report [open $::env(REPORTS)/eco_clock_trim.txt w]

proc say {text} {
  global report
  puts $text
  puts $report $text
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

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

# SCHEDULED TARGETS
set targets {}
if {$::env(CTS_SKEW_SCHEDULE) ne ""} {
  set handle [open $::env(CTS_SKEW_SCHEDULE) r]
  foreach row [lrange [split [string trim [read $handle]] "\n"] 1 end] {
    lassign [split $row ","] group clock patterns target
    if {$clock ne $trim_clock} continue
    foreach pattern $patterns {
      lappend targets [list [glob_regexp $pattern] $target]
    }
  }
  close $handle
}

proc target_of {name} {
  global targets
  foreach entry $targets {
    if {[regexp -- [lindex $entry 0] $name]} {
      return [lindex $entry 1]
    }
  }
  return 0.0
}

# PARTITION INSERTION
# The mean insertion at each partition clock port, from the partition's own clock figures at SS.
set partition_mean ""
set partition_report $::env(ECO_CLOCK_PARTITION_REPORT)
if {$partition_report ne ""} {
  if {![file exists $partition_report]} {
    error "clock trim: $partition_report is missing"
  }
  set handle [open $partition_report r]
  foreach row [split [read $handle] "\n"] {
    if {[regexp "^FIGURE ${trim_clock}_insertion_mean_ps_SS (\\S+)\$" $row -> value]} {
      set partition_mean $value
    }
  }
  close $handle
  if {$partition_mean eq ""} {
    error "clock trim: $partition_report gives no mean insertion of $trim_clock at SS"
  }
}

proc arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    error "clock trim: no arrival at $name"
  }
  return $value
}

# LEAVES
# A leaf is a clock net of the trimmed clock, driven by a buffer, whose loads are clock pins of registers,
# macros or partitions (its kind). A load's value is its arrival less its scheduled target, or for a partition
# pin its arrival plus the partition's mean insertion.
proc clock_of {name} {
  set clocks [get_property [get_pins $name] clocks]
  if {![llength $clocks]} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# The tree builder balances some nets with a dummy load, a buffer or inverter whose output drives nothing. With
# ECO_CLOCK_DUMMY_LOADS set to load, such a cell stays on its net and the net is still a leaf. Releases 1.1 and 1.2
# took it for a branch (branch), which left those leaves out of the trim.
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc collect_leaves {} {
  global block trim_clock partition_mean
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set loads {}
    set odb_names {}
    set kind register
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "bow_slice"} {
        set kind partition
      } elseif {[$master isBlock]} {
        set kind macro
      } elseif {[[$iterm getMTerm] getName] eq "A"} {
        if {$::env(ECO_CLOCK_DUMMY_LOADS) eq "load" && [dummy_load [$iterm getInst]]} continue
        set leaf 0
        break
      }
      set odb_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend loads [get_full_name [get_pins $odb_name]]
      lappend odb_names $odb_name
    }
    if {!$leaf || ![llength $loads]} continue
    if {[clock_of [lindex $loads 0]] ne $trim_clock} continue
    if {$kind eq "partition" && $partition_mean eq ""} continue
    lappend leaves [list [$net getName] [[$driver getInst] getName] $kind $loads $odb_names]
  }
  return $leaves
}

proc load_values {leaf} {
  global partition_mean
  lassign $leaf net driver kind loads
  set values {}
  foreach name $loads {
    if {$kind eq "partition"} {
      lappend values [expr {[arrival $name] + $partition_mean}]
    } else {
      lappend values [expr {[arrival $name] - [target_of [string map {"\\" ""} $name]]}]
    }
  }
  return $values
}

proc all_values {leaves {kinds {register macro partition}}} {
  set all {}
  foreach leaf $leaves {
    if {[lindex $leaf 2] ni $kinds} continue
    lappend all {*}[load_values $leaf]
  }
  return $all
}

proc insertion_of {leaves} {
  set all {}
  foreach leaf $leaves {
    if {[lindex $leaf 2] eq "partition"} continue
    foreach name [lindex $leaf 3] {
      lappend all [arrival $name]
    }
  }
  return [tcl::mathfunc::max {*}$all]
}

proc lib_cell {master} {
  set cell [get_lib_cells -quiet */$master]
  if {![llength $cell]} {
    error "clock trim: no Liberty cell $master"
  }
  return [lindex $cell 0]
}

proc summary {title leaves} {
  set values [all_values $leaves]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  say [format "%s: %d leaves, sinks from %.1f to %.1f ps beyond the schedule (spread %.1f), insertion %.1f ps" \
    $title [llength $leaves] $low $high [expr {$high - $low}] [insertion_of $leaves]]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set leaves [collect_leaves]
summary "clock trim of $trim_clock at SS" $leaves
if {$partition_mean ne ""} {
  say [format "partition pins count with the partition's mean insertion of %.1f ps (%s)" $partition_mean $partition_report]
}

# WINDOW
# The window's top is the latest register leaf or partition pin. No register or macro sink may pass the
# insertion limit. The reference is the mean of the register leaves, which the schedule's offsets are
# measured from. The partition pins' values are taken here, once: a pin that gets a buffer of its own is
# timed again, but a pin that shares its net with it keeps its value, because the net's extracted network is
# cut where the buffer goes in, which would make it read early in this session.
set partition_values {}
foreach leaf $leaves {
  if {[lindex $leaf 2] ne "partition"} continue
  foreach name [lindex $leaf 3] value [load_values $leaf] {
    dict set partition_values $name $value
  }
}
set high [tcl::mathfunc::max {*}[all_values $leaves {register partition}]]
set top $high
if {$top > $insertion_limit} {
  set top $insertion_limit
}
set reference [mean [all_values $leaves register]]
say [format "latest register leaf or partition pin %.1f ps, register and macro sinks held under %.1f ps, register mean %.1f ps" \
  $high $top $reference]

# LATE SINKS
# A leaf above the top is tried with each master of the trim list on its own driver (a leaf buffer of its
# own, or the schedule's buffer in front of a macro pin): the master that brings it under the top closest to
# the register mean wins, else the one that makes it earliest. A leaf still above the top is tried with each
# master on the driver of its leaf buffer's input, which moves its siblings too: the master that makes the
# clock's latest register or macro sink earliest wins.
set changes 0
set stuck {}
for {set step 0} {$step < 24} {incr step} {
  set latest ""
  set latest_value 0
  foreach leaf $leaves {
    if {[lindex $leaf 2] eq "partition" || [lindex $leaf 0] in $stuck} continue
    set value [tcl::mathfunc::max {*}[load_values $leaf]]
    if {$value > $top && ($latest eq "" || $value > $latest_value)} {
      set latest $leaf
      set latest_value $value
    }
  }
  if {$latest eq ""} break
  lassign $latest net driver kind loads
  set original [[[$block findInst $driver] getMaster] getName]
  set best $original
  set best_value $latest_value
  set best_fit ""
  foreach master $trim_masters {
    if {$master eq $original} continue
    replace_cell [get_cells $driver] [lib_cell $master]
    set value [tcl::mathfunc::max {*}[load_values $latest]]
    if {$value <= $top} {
      set fit [expr {abs($value - $reference)}]
      if {$best_fit eq "" || $fit < $best_fit} {
        set best $master
        set best_value $value
        set best_fit $fit
      }
    } elseif {$best_fit eq "" && $value < $best_value - 0.5} {
      set best $master
      set best_value $value
    }
  }
  replace_cell [get_cells $driver] [lib_cell $best]
  if {$best ne $original} {
    incr changes
    say [format "late leaf %s (%s): %.1f ps, %s made %s: %.1f ps" $net $kind $latest_value $driver $best $best_value]
  }
  if {$best_value <= $top} continue

  set input [[$block findInst $driver] findITerm A]
  set parent [[$input getNet] getFirstOutput]
  if {$parent eq "NULL" || [[$parent getInst] findITerm A] eq "NULL"} {
    say [format "late leaf %s: %.1f ps above the top, and its leaf buffer hangs on no buffer" $net $best_value]
    lappend stuck $net
    continue
  }
  set parent_name [[$parent getInst] getName]
  set original [[$parent getInst] getMaster]
  set original [$original getName]
  set start [tcl::mathfunc::max {*}[all_values $leaves {register macro}]]
  set best $original
  set best_high $start
  foreach master $trim_masters {
    if {$master eq $original} continue
    replace_cell [get_cells $parent_name] [lib_cell $master]
    set high [tcl::mathfunc::max {*}[all_values $leaves {register macro}]]
    if {$high < $best_high - 0.5} {
      set best $master
      set best_high $high
    }
  }
  replace_cell [get_cells $parent_name] [lib_cell $best]
  if {$best ne $original} {
    incr changes
    say [format "late leaf %s: its parent %s made %s, latest sink %.1f to %.1f ps" $net $parent_name $best $start $best_high]
  } else {
    say [format "late leaf %s: %.1f ps above the top, and no master of its parent %s helps" $net $best_value $parent_name]
    lappend stuck $net
  }
}

# EARLY SINKS
# The window's bottom lies the window's width under its top. A register or macro leaf whose earliest sink
# lies below it gets a buffer of its leaf cell between its leaf buffer and its sinks; the leaf buffer, which
# then drives that buffer alone, is given the master of the trim list that brings the earliest sink closest to
# a point a quarter into the window without its latest sink passing the top. A leaf that one buffer cannot
# lift far enough gets a second. A partition pin below the bottom gets a buffer of its own beside the pin, of
# the master that comes closest.
set bottom [expr {$high - $window}]
set aim [expr {$bottom + $window / 4.0}]
say [format "window: %.1f to %.1f ps, aim %.1f ps" $bottom $high $aim]
set trim_index 0

proc trim_net {name} {
  global block
  set net [$block findNet $name]
  $net setSigType CLOCK
}

set buffer_wire both
if {[info exists ::env(ECO_CLOCK_BUFFER_WIRE)] && $::env(ECO_CLOCK_BUFFER_WIRE) ne ""} {
  set buffer_wire $::env(ECO_CLOCK_BUFFER_WIRE)
}

foreach leaf $leaves {
  lassign $leaf net driver kind loads
  if {$kind eq "partition"} {
    # A pin on a buffer of its own is first given the master of the trim list that comes closest; its net
    # keeps its extracted network.
    if {[llength $loads] == 1 && [dict get $partition_values [lindex $loads 0]] < $bottom} {
      set name [lindex $loads 0]
      set value [dict get $partition_values $name]
      set original [[[$block findInst $driver] getMaster] getName]
      set best $original
      set best_error [expr {abs($value - $aim)}]
      foreach master $trim_masters {
        replace_cell [get_cells $driver] [lib_cell $master]
        set new_value [lindex [load_values $leaf] 0]
        set error [expr {abs($new_value - $aim)}]
        if {$new_value <= $high && $error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [get_cells $driver] [lib_cell $best]
      set new_value [lindex [load_values $leaf] 0]
      dict set partition_values $name $new_value
      if {$best ne $original} {
        incr changes
        say [format "early partition pin %s: %.1f ps, %s made %s: %.1f ps" $name $value $driver $best $new_value]
      }
    }
    foreach name $loads odb_name [lindex $leaf 4] {
      set value [dict get $partition_values $name]
      if {$value >= $bottom} continue
      set iterm [$block findITerm $odb_name]
      lassign [$iterm getAvgXY] found x y
      set buffer clktrim_$trim_index
      insert_buffer -buffer_cell [lindex $trim_masters end] -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name clktrim_net_$trim_index
      incr trim_index
      set new_net [[$iterm getNet] getName]
      trim_net $new_net
      set buffer [[[$iterm getNet] getFirstOutput] getInst]
      set best ""
      set best_error 0
      foreach master $trim_masters {
        replace_cell [get_cells [$buffer getName]] [lib_cell $master]
        set new_value [lindex [load_values [list $new_net "" $kind [list $name]]] 0]
        set error [expr {abs($new_value - $aim)}]
        if {$new_value > $high} {
          set error [expr {$error + 1000}]
        }
        if {$best eq "" || $error < $best_error} {
          set best $master
          set best_error $error
        }
      }
      replace_cell [get_cells [$buffer getName]] [lib_cell $best]
      set new_value [lindex [load_values [list $new_net "" $kind [list $name]]] 0]
      dict set partition_values $name $new_value
      incr changes
      say [format "early partition pin %s: %.1f ps, %s %s added beside it: %.1f ps" $name $value $best \
        [$buffer getName] $new_value]
    }
    continue
  }
  for {set stage 0} {$stage < 2} {incr stage} {
    set values [load_values [list $net $driver $kind $loads]]
    set early [tcl::mathfunc::min {*}$values]
    if {$early >= $bottom} break
    # The leaf net's extracted wire capacitance stays with its sinks as a lumped load.
    if {$stage == 0} {
      set wire_cap [expr {[sta::Net_wire_capacitance [sta::find_net $net] [sta::cmd_scene] max] * 1e15}]
    }
    set inst [$block findInst $driver]
    lassign [$inst getLocation] x y
    set leaf_master [[$inst getMaster] getName]
    set buffer clktrim_$trim_index
    insert_buffer -buffer_cell $leaf_master -load_pins [get_pins $loads] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name clktrim_net_$trim_index
    incr trim_index
    set first [$block findITerm [lindex [lindex $leaf 4] 0]]
    set new_net [[$first getNet] getName]
    set new_driver [[[$first getNet] getFirstOutput] getInst]
    trim_net $new_net
    set_load -wire_load $wire_cap [get_nets $new_net]
    # With ECO_CLOCK_BUFFER_WIRE set to sinks, the net from the driver to the added buffer beside it is given no
    # wire, because the session keeps its extracted network, and any lumped load, after the sinks move off it.
    # Counted on both sides, as releases 1.1 to 1.3 do (both), the leaf's wire read lifted leaves up to 38 ps
    # late at SS against the rerouted database.
    if {$buffer_wire eq "sinks"} {
      set driver_pin [[$block findNet $net] getFirstOutput]
      set driver_pin "[[$driver_pin getInst] getName]/[[$driver_pin getMTerm] getName]"
      set_load 0 [get_nets $net]
      set scene_before [sta::cmd_scene]
      foreach scene [sta::scenes] {
        sta::set_cmd_scene $scene
        sta::set_pi_model $driver_pin 0 0 0
        sta::set_elmore $driver_pin [$new_driver getName]/A 0
      }
      sta::set_cmd_scene $scene_before
    }
    set best ""
    set best_error 0
    foreach master $trim_masters {
      replace_cell [get_cells $driver] [lib_cell $master]
      set new_values [load_values [list $new_net "" $kind $loads]]
      set error [expr {abs([tcl::mathfunc::min {*}$new_values] - $aim)}]
      if {[tcl::mathfunc::max {*}$new_values] > $top} {
        set error [expr {$error + 1000}]
      }
      if {$best eq "" || $error < $best_error} {
        set best $master
        set best_error $error
      }
    }
    replace_cell [get_cells $driver] [lib_cell $best]
    set new_values [load_values [list $new_net "" $kind $loads]]
    incr changes
    say [format "early leaf %s (%s): %.1f to %.1f ps, %s added, %s made %s: %.1f to %.1f ps (wire %.2f fF kept)" \
      $net $kind $early [tcl::mathfunc::max {*}$values] $leaf_master $driver $best \
      [tcl::mathfunc::min {*}$new_values] [tcl::mathfunc::max {*}$new_values] $wire_cap]
    set net $new_net
    set driver [$new_driver getName]
  }
}

# SCHEDULED PINS
# With ECO_CLOCK_OFFSET_CORNERS set, every scheduled pin of the clock is then brought to its target at each of
# those corners, as the project's clock figures measure it: the pin's late arrival at the corner less the mean
# of the domain's unscheduled sinks, the partition pins with the partition's mean insertion at that corner. The
# window above is judged at SS alone, and because the extracted wires are the same at every corner while the
# cells are not, a pin on target at SS can lie well off it at FF.
# A pin further from its target than ECO_CLOCK_OFFSET_AIM at any corner has the buffers that drive it alone
# sized to the masters of the trim list that bring its worse corner nearest the target, and a pin that is then
# still early at its worse corner gets up to two buffers beside it. No pin may pass the window's top at SS.
set offset_corners {}
if {[info exists ::env(ECO_CLOCK_OFFSET_CORNERS)]} {
  set offset_corners $::env(ECO_CLOCK_OFFSET_CORNERS)
}
if {[llength $offset_corners]} {
  if {![info exists ::env(ECO_CLOCK_OFFSET_AIM)]} {
    error "clock trim: ECO_CLOCK_OFFSET_CORNERS is set without ECO_CLOCK_OFFSET_AIM"
  }
  set offset_aim $::env(ECO_CLOCK_OFFSET_AIM)
  foreach corner $offset_corners {
    if {$corner ni $corners} {
      error "clock trim: scheduled pins are judged at $corner, which the session has not loaded ($corners)"
    }
  }

  # A session with several corners gives arrival_max_rise of the slowest one only, so each corner's late
  # arrival is read from the pin's own paths.
  proc corner_arrival {name corner} {
    global trim_clock
    set pin [get_pins $name]
    get_property $pin arrival_max_rise
    set value ""
    set paths [[lindex [sta::Pin_vertices $pin] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [split [$path tag]] index scene edge clock
      if {$scene eq $corner && $clock eq $trim_clock} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$value eq "" || $arrival > $value} {
          set value $arrival
        }
      }
    }
    $paths finish
    if {$value eq ""} {
      error "clock trim: no arrival of $trim_clock at $name at $corner"
    }
    return $value
  }

  # The domain's sinks as the clock figures take them: clock pins of cells that pass no clock on, and the
  # partitions' clock pins.
  set scheduled_pins {}
  set base_pins {}
  set partition_clock_pins {}
  foreach pin [get_pins -hierarchical * -filter "direction==input"] {
    set clock_names {}
    foreach clock [get_property $pin clocks] {
      lappend clock_names [get_name $clock]
    }
    if {$trim_clock ni $clock_names} continue
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    if {[get_property $inst ref_name] eq "bow_slice"} {
      if {[get_property $pin lib_pin_name] eq $trim_clock} {
        lappend partition_clock_pins $name
      }
      continue
    }
    if {![get_property $pin is_clock] && ![get_property $pin is_register_clock]} continue
    set passes 0
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      if {[llength [get_property $output clocks]]} {
        set passes 1
      }
    }
    if {$passes} continue
    set target ""
    foreach entry $targets {
      if {[regexp -- [lindex $entry 0] [string map {"\\" ""} $name]]} {
        set target [lindex $entry 1]
        break
      }
    }
    if {$target eq ""} {
      lappend base_pins $name
    } else {
      lappend scheduled_pins [list $name $target]
    }
  }

  # Mean partition insertion at each corner, from the partition's clock figures beside the SS report.
  set corner_partition_mean {}
  if {[llength $partition_clock_pins]} {
    foreach corner $offset_corners {
      set file [file join [file dirname $partition_report] clock_$corner.txt]
      if {$partition_report eq "" || ![file exists $file]} {
        error "clock trim: the partition's clock figures at $corner ($file) are missing"
      }
      set handle [open $file r]
      foreach row [split [read $handle] "\n"] {
        if {[regexp "^FIGURE ${trim_clock}_insertion_mean_ps_$corner (\\S+)\$" $row -> value]} {
          dict set corner_partition_mean $corner $value
        }
      }
      close $handle
      if {![dict exists $corner_partition_mean $corner]} {
        error "clock trim: $file gives no mean insertion of $trim_clock at $corner"
      }
    }
  }

  say [format "scheduled pins: %d of %s, judged at %s against %d unscheduled sinks and %d partition pins" \
    [llength $scheduled_pins] $trim_clock $offset_corners [llength $base_pins] [llength $partition_clock_pins]]

  proc corner_base {corner} {
    global base_pins partition_clock_pins corner_partition_mean
    set values {}
    foreach name $base_pins {
      lappend values [corner_arrival $name $corner]
    }
    foreach name $partition_clock_pins {
      lappend values [expr {[corner_arrival $name $corner] + [dict get $corner_partition_mean $corner]}]
    }
    return [mean $values]
  }

  # A pin whose net was cut for a buffer beside it counts the wire delay that its net had before the cut. The
  # cut nets lose their extracted networks in the session, and the buffer stands where the wire ended.
  set wire_delays {}
  proc pin_offsets {name target bases} {
    global offset_corners wire_delays
    set offsets {}
    foreach corner $offset_corners base $bases {
      set wire 0.0
      if {[dict exists $wire_delays $name $corner]} {
        set wire [dict get $wire_delays $name $corner]
      }
      lappend offsets [expr {[corner_arrival $name $corner] + $wire - $base - $target}]
    }
    return $offsets
  }

  # The worse corner's distance from the target, with a pin past the window's top at SS ruled out.
  proc pin_error {name target bases} {
    global top wire_delays
    set error 0.0
    foreach offset [pin_offsets $name $target $bases] {
      set error [tcl::mathfunc::max $error [expr {abs($offset)}]]
    }
    set wire 0.0
    if {[dict exists $wire_delays $name SS]} {
      set wire [dict get $wire_delays $name SS]
    }
    if {[arrival $name] + $wire - $target > $top} {
      set error [expr {$error + 1000}]
    }
    return $error
  }

  proc offsets_text {offsets} {
    global offset_corners
    set text {}
    foreach corner $offset_corners offset $offsets {
      lappend text [format "%.1f ps at %s" $offset $corner]
    }
    return [join $text ", "]
  }

  # The buffers from the pin up to the first net that it shares.
  proc private_chain {name} {
    set chain {}
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    while {[llength $chain] < 4} {
      set net [$iterm getNet]
      set driver [$net getFirstOutput]
      if {[llength [$net getITerms]] != 2 || $driver eq "NULL"} break
      set inst [$driver getInst]
      if {![get_property [lib_cell [[$inst getMaster] getName]] is_buffer]} break
      lappend chain [$inst getName]
      set iterm [$inst findITerm A]
    }
    return $chain
  }

  proc masters_of {chain} {
    return [lmap inst $chain {get_property [get_cells $inst] ref_name}]
  }

  proc set_masters {chain masters} {
    foreach inst $chain master $masters {
      replace_cell [get_cells $inst] [lib_cell $master]
    }
  }

  # Buffers are sized in pairs as well as alone, because a change of one buffer moves both corners the same
  # way: a pin that lies as far above its target at SS as below it at FF gains only when one buffer grows
  # while another shrinks.
  proc size_chain {name target bases chain} {
    global trim_masters
    set error [pin_error $name $target $bases]
    set groups {}
    foreach first $chain {
      lappend groups [list $first]
    }
    foreach first $chain {
      foreach second [lrange $chain [expr {[lsearch -exact $chain $first] + 1}] end] {
        lappend groups [list $first $second]
      }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
      set moved 0
      foreach group $groups {
        set original [masters_of $group]
        set best $original
        set best_error $error
        set trials {}
        foreach master $trim_masters {
          if {[llength $group] == 1} {
            lappend trials [list $master]
          } else {
            foreach other $trim_masters {
              lappend trials [list $master $other]
            }
          }
        }
        foreach trial $trials {
          if {$trial eq $original} continue
          set_masters $group $trial
          set new_error [pin_error $name $target $bases]
          if {$new_error < $best_error - 0.2} {
            set best $trial
            set best_error $new_error
          }
        }
        set_masters $group $best
        if {$best ne $original} {
          incr moved
          set error $best_error
        }
      }
      if {!$moved} break
    }
    return $error
  }

  set bases {}
  foreach corner $offset_corners {
    lappend bases [corner_base $corner]
  }
  set offsets_before {}
  foreach entry $scheduled_pins {
    lassign $entry name target
    dict set offsets_before $name [pin_offsets $name $target $bases]
  }
  foreach entry $scheduled_pins {
    lassign $entry name target
    set offsets [pin_offsets $name $target $bases]
    set error [pin_error $name $target $bases]
    if {$error <= $offset_aim} continue
    say [format "scheduled pin %s, target %.1f ps: %s" $name $target [offsets_text $offsets]]
    set chain [private_chain $name]
    set chain_masters [masters_of $chain]
    set error [size_chain $name $target $bases $chain]

    # A pin early at its worse corner gets a buffer beside it, whose driver then sees a light load. A buffer
    # that brings no gain is taken out again.
    set added {}
    while {[llength $added] < 2 && $error > $offset_aim} {
      set worse 0.0
      foreach offset [pin_offsets $name $target $bases] {
        if {abs($offset) > abs($worse)} {
          set worse $offset
        }
      }
      if {$worse >= 0} break
      set kept [masters_of $chain]
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      if {![dict exists $wire_delays $name]} {
        set driver [[$iterm getNet] getFirstOutput]
        set driver [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
        foreach corner $offset_corners {
          dict set wire_delays $name $corner \
            [expr {[corner_arrival $name $corner] - [corner_arrival [get_full_name $driver] $corner]}]
        }
      }
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell [lindex $trim_masters 0] -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clktrim_$trim_index -net_name clktrim_net_$trim_index
      incr trim_index
      trim_net [[$iterm getNet] getName]
      set buffer [[[[$iterm getNet] getFirstOutput] getInst] getName]
      set new_error [size_chain $name $target $bases [linsert $chain 0 $buffer]]
      if {$new_error < $error - 0.5} {
        set chain [linsert $chain 0 $buffer]
        lappend added $buffer
        set error $new_error
        continue
      }
      set buffer [$block findInst $buffer]
      set cut_net [$iterm getNet]
      $iterm disconnect
      $iterm connect [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $cut_net
      set_masters $chain $kept
      break
    }

    foreach inst [lrange $chain [llength $added] end] original $chain_masters {
      set master [get_property [get_cells $inst] ref_name]
      if {$master ne $original} {
        incr changes
        say [format "  %s made %s" $inst $master]
      }
    }
    foreach buffer $added {
      incr changes
      say [format "  %s (%s) added beside the pin" $buffer [get_property [get_cells $buffer] ref_name]]
    }
    say [format "  now %s" [offsets_text [pin_offsets $name $target $bases]]]
    if {$error > $offset_aim} {
      say [format "  left %.1f ps from the target at its worse corner" $error]
    }
  }

  set bases {}
  foreach corner $offset_corners {
    lappend bases [corner_base $corner]
  }
  set means [lmap corner $offset_corners base $bases {format "%.1f ps at %s" $base $corner}]
  say "domain means after the trim: [join $means {, }]"
  foreach entry $scheduled_pins {
    lassign $entry name target
    say [format "  %s: %s, before %s" $name [offsets_text [pin_offsets $name $target $bases]] \
      [offsets_text [dict get $offsets_before $name]]]
  }
}

set leaves [collect_leaves]
set values [concat [all_values $leaves {register macro}] [dict values $partition_values]]
set low [tcl::mathfunc::min {*}$values]
set high_after [tcl::mathfunc::max {*}$values]
say [format "after the trim (%d changes): sinks from %.1f to %.1f ps beyond the schedule (spread %.1f), insertion %.1f ps" \
  $changes $low $high_after [expr {$high_after - $low}] [insertion_of $leaves]]
dict for {name value} $partition_values {
  say [format "  partition pin %s: %.1f ps with the partition's insertion" $name $value]
}
foreach leaf $leaves {
  if {[lindex $leaf 0] in $stuck} {
    say [format "left above the window: %s at %.1f ps" [lindex $leaf 0] [tcl::mathfunc::max {*}[load_values $leaf]]]
  }
}

# REPAIR
# The moved leaves change the functional mode's setup and hold, which are repaired as in the repair session.
if {$changes} {
  if {[info exists ::env(CTS_HOLD_CELLS)] && $::env(CTS_HOLD_CELLS) ne ""} {
    unset_dont_use $::env(CTS_HOLD_CELLS)
  }
  set hold_options {}
  if {[info exists ::env(CTS_HOLD_BUFFER_PERCENT)]} {
    set hold_options [list -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)]
  }
  # A trimmed leaf moves the capture of the register-file inputs on it, so where a level gives those inputs a
  # hold margin of their own (ECO_LOAD_HOLD_MARGIN) the trim's repair keeps it too, as the repair session does.
  # A trimmed wclk leaf once left a partition's output into a register file at +3.5 ps at FF, which the flat
  # timing with the partition's netlist read as -1.5 ps.
  if {[info exists ::env(ECO_LOAD_HOLD_MARGIN)] && $::env(ECO_LOAD_HOLD_MARGIN) ne ""
      && [info exists ::env(CTS_HOLD_LOAD_MASTERS)]} {
    source flow/scripts/load_hold.tcl
    load_hold_repair $::env(ECO_LOAD_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN) FF SS 0
  }
  if {[sta::worst_slack -min] < $::env(ECO_HOLD_MARGIN)} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$hold_options -verbose
  }
  if {[sta::worst_slack -max] < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
}

# LEGALIZATION AND WIRES
# As in the repair sessions: unchanged cells are locked while new and resized ones are legalized, and the
# nets of every new, moved or resized cell lose their wires for the reroute.
set touched 0
if {$changes} {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      continue
    }
    if {[dict exists $before $name] && $status in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked [list $inst $status]
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  global_route -end_incremental -allow_congestion
  source flow/scripts/supply_connect.tcl
  check_placement -verbose
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      incr touched
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
}
close $report
puts "eco_${mode}_cells_changed $touched"
set changes_file [open $::env(ECO_CHANGES) a]
puts $changes_file "$mode $touched"
close $changes_file
write_db $::env(ECO_OUTPUT)
