set figures [open $figures_file w]

# WORST SLACK BY CORNER
foreach scene $corners {
  foreach side {max min} name {setup hold} {
    puts $figures [format "worst_%s_ps %s %.2f" $name $scene [sta::worst_slack -$side -corner $scene]]
    puts $figures [format "tns_%s_ps %s %.2f" $name $scene [sta::total_negative_slack -$side -corner $scene]]
  }
}

# CONSTRAINED ENDPOINTS
# One path to each endpoint that a check or a path delay ends at. The endpoint lists of openroad and sta differ
# in the unconstrained pins, so they are counted from the paths instead.
foreach side {max min} name {setup hold} {
  set lines {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 \
                 -unique_paths_to_endpoint] {
    lappend lines [format "%s %s %.2f" $name [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  puts $figures "${name}_endpoints [llength $lines]"
  puts $figures [join [lsort $lines] "\n"]
}

# PORTS
# The clocks of the data at each port and its worst slack, which carry every port delay's value, clock and
# reference pin. A clock port carries its own clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_delays 0
set output_delays 0
set lines {}
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  set clocks {}
  foreach clock [get_property $pin clock_domains] {
    lappend clocks [get_name $clock]
  }
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    lappend slacks [expr {[string is double -strict $slack] ? [format %.2f $slack] : $slack}]
  }
  set direction [get_property $port direction]
  if {$direction eq "input" && [llength $clocks] && [get_full_name $port] ni $clock_ports} {
    incr input_delays
  }
  if {$direction eq "output" && [lindex $slacks 0] ne "INF"} {
    incr output_delays
  }
  lappend lines "port [get_full_name $port] $direction {[lsort $clocks]} [join $slacks]"
}
puts $figures "input_delays $input_delays"
puts $figures "output_delays $output_delays"
puts $figures [join [lsort $lines] "\n"]
close $figures
