set sdc $::env(HANDOFF_CHECK_SDC)
set corners $::env(HANDOFF_CORNERS)
set failures {}

# INPUTS
foreach file [concat $sdc $::env(HANDOFF_CHECK_REFERENCE) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF)] {
  if {![file readable $file]} {
    puts "HANDOFF SDC CHECK FAIL $file is missing"
    exit 1
  }
}

# PLAIN SDC
# The file is first run in an interpreter that has the SDC commands alone, as stubs, so that a Tcl command, a
# variable or another tool's procedure stops it there, even on a machine where that tool is installed.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_case_analysis set_timing_derate
  set_driving_cell set_load set_input_transition set_input_delay set_output_delay set_false_path set_max_delay
  set_min_delay set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks
  all_registers list
}
set plain [interp create]
foreach command [$plain eval {info commands}] {
  $plain hide $command
}
foreach command $sdc_commands {
  $plain alias $command concat $command
}
set handle [open $sdc]
set text [read $handle]
close $handle
if {[catch {$plain invokehidden eval $text} message options]} {
  set line unknown
  regexp {\("eval" body line (\d+)\)} [dict get $options -errorinfo] -> line
  lappend failures "line $line is not plain SDC: $message"
}
interp delete $plain

# LIBERTY, NETLIST AND PARASITICS
# The messages left out are the kit Liberty's own (1212, and 1111 for arcs that its FF copy names apart), the
# register files' typical Liberty read into both corners (1140) and the netlist's fillers and taps, which have no
# Liberty (198).
suppress_msg 1212 1111 1140 198
define_corners {*}$corners
foreach scene $corners {
  foreach lib $::env(HANDOFF_LIBS_$scene) {
    if {![file readable $lib]} {
      puts "HANDOFF SDC CHECK FAIL $lib is missing"
      exit 1
    }
    read_liberty -corner $scene $lib
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_TOP)
foreach scene $corners {
  foreach spef $::env(HANDOFF_SPEF) {
    read_spef -corner $scene $spef
  }
}

# CONSTRAINTS
# Every message of the reader counts, whether it stops the file or only warns of a name that matches nothing.
sta::redirect_string_begin
set stopped [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
if {$stopped} {
  lappend failures "read_sdc stopped: $message"
}
foreach line [split $messages "\n"] {
  if {[regexp {^(Warning|Error)} $line]} {
    lappend failures "read_sdc: $line"
  }
}

# COMPARISON
# The figures of the hand-off SDC must equal those of the committed SDC in the flow's session, line for line.
if {!$stopped} {
  set figures_file $::env(HANDOFF_CHECK_FIGURES)
  source flow/scripts/handoff_sdc_figures.tcl
  set handle [open $::env(HANDOFF_CHECK_REFERENCE)]
  set reference [split [string trimright [read $handle]] "\n"]
  close $handle
  set handle [open $figures_file]
  set figures [split [string trimright [read $handle]] "\n"]
  close $handle
  foreach line $figures {
    set written($line) 1
  }
  foreach line $reference {
    set committed($line) 1
  }
  set lost {}
  foreach line $reference {
    if {![info exists written($line)]} {
      lappend lost $line
    }
  }
  set gained {}
  foreach line $figures {
    if {![info exists committed($line)]} {
      lappend gained $line
    }
  }
  if {[llength $lost] || [llength $gained]} {
    lappend failures "[llength $lost] figures of the committed SDC are missing or changed, [llength $gained] are new"
    foreach line [lrange $lost 0 9] {
      puts "  committed: $line"
    }
    foreach line [lrange $gained 0 9] {
      puts "  hand-off:  $line"
    }
  }
  foreach line $figures {
    if {[regexp {^(worst_\S+|\S+_endpoints|\S+_delays) } $line]} {
      puts "HANDOFF SDC FIGURE $line"
    }
  }
}

# VERDICT
if {[llength $failures]} {
  foreach failure $failures {
    puts "HANDOFF SDC CHECK FAIL $sdc: $failure"
  }
  exit 1
}
puts "HANDOFF SDC CHECK PASS $sdc reads cleanly and times as $::env(HANDOFF_CHECK_REFERENCE)"
