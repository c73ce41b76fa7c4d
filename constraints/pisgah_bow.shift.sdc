# CLOCKS
# In test mode every clock mux passes the scan clock into the tree of its functional clock. Each branch gets a
# name of its own at its mux, so that each port's budget counts from the registers of its own tree. Paths
# between the branches are timed as on one clock.
create_clock -name clk_test -period 5000 [get_ports clk_test]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name clk_test_core -combinational -source [get_ports clk_test] \
    [get_pins u_core_clock_mux.u_mux/Y]
  create_generated_clock -name clk_test_ser -combinational -source [get_ports clk_test] \
    [get_pins u_ser_clock_mux.u_mux/Y]
  foreach slice {0 1 2 3} {
    create_generated_clock -name clk_test_slc$slice -combinational -source [get_ports clk_test] \
      [get_pins u_slc${slice}_clock_mux.u_mux/Y]
  }
}
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode: every clock mux selects clk_test and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]
# The functional clocks are parked low while the tester shifts.
set_case_analysis 0 [get_ports {clk_core clk_slc0 clk_slc1 clk_slc2 clk_slc3 clk_ser}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register file macros have a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# DRIVERS AND LOADS
# The specification names no driver or load: a BUFx4 drives every input and 5 fF loads every output.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# Before the tree the branches are not named apart, and every budget counts from clk_test.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set core_test_clock [at_mean_arrival clk_test_core]
  set serial_test_clock [at_mean_arrival clk_test_ser]
  foreach slice {0 1 2 3} {
    set slice_test_clock($slice) [at_mean_arrival clk_test_slc$slice]
  }
} else {
  set core_test_clock [at_mean_arrival clk_test]
  set serial_test_clock $core_test_clock
  foreach slice {0 1 2 3} {
    set slice_test_clock($slice) $core_test_clock
  }
}

# SCAN PORTS
# The tester's share is 1500 ps of the 5 ns shift cycle on either side. Each bit counts from the branch of
# its chain: bits 4s to 4s+3 partition s (bit 4s on clk_core, the others on clk_slcs, bit 4s+1 led in by the
# top's slice s register), bits 16 to 18 the top's clk_core chains and bit 19 its clk_ser chain.
foreach slice {0 1 2 3} {
  set core_bit [expr {4 * $slice}]
  set_input_delay {*}$core_test_clock -max 1500 [get_ports scan_in\[$core_bit\]]
  set_input_delay {*}$core_test_clock -min 0 [get_ports scan_in\[$core_bit\]]
  set_output_delay {*}$core_test_clock -max 1500 [get_ports scan_out\[$core_bit\]]
  set_output_delay {*}$core_test_clock -min 0 [get_ports scan_out\[$core_bit\]]
  for {set bit [expr {4 * $slice + 1}]} {$bit < 4 * $slice + 4} {incr bit} {
    set_input_delay {*}$slice_test_clock($slice) -max 1500 [get_ports scan_in\[$bit\]]
    set_input_delay {*}$slice_test_clock($slice) -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$slice_test_clock($slice) -max 1500 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$slice_test_clock($slice) -min 0 [get_ports scan_out\[$bit\]]
  }
}
set_input_delay {*}$core_test_clock -max 1500 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core_test_clock -min 0 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_output_delay {*}$core_test_clock -max 1500 [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$core_test_clock -min 0 [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$serial_test_clock -max 1500 [get_ports scan_in[19]]
set_input_delay {*}$serial_test_clock -min 0 [get_ports scan_in[19]]
set_output_delay {*}$serial_test_clock -max 1500 [get_ports scan_out[19]]
set_output_delay {*}$serial_test_clock -min 0 [get_ports scan_out[19]]

# FUNCTIONAL PORTS
# They keep their functional budgets, each against its own branch. The wires are the same, and the longer
# period only adds margin.
foreach slice {0 1 2 3} {
  set_input_delay {*}$slice_test_clock($slice) -max 355 [get_ports slc${slice}_data*]
  set_input_delay {*}$slice_test_clock($slice) -min 0 [get_ports slc${slice}_data*]
}
set_output_delay {*}$serial_test_clock -max 375 [get_ports {ln*_data* ln*_hdr*}]
set_output_delay {*}$serial_test_clock -min 0 [get_ports {ln*_data* ln*_hdr*}]
set_output_delay {*}$core_test_clock -max 445 [get_ports st_*]
set_output_delay {*}$core_test_clock -min 0 [get_ports st_*]

# RESETS
# In test mode each reset port reaches the registers of its domain through the bypassed synchronizer.
# Half the test period here and half inside the partitions.
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_*]
# The partitions' reset pins lead straight to their own bypassed synchronizers.
set_max_delay 2500 -ignore_clock_latency -to [get_pins {u_slice*/rst_slc_n u_slice*/rst_core_n}]
# The reset is held steady through a shift, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_*]

# FUNCTIONAL DATA INPUTS
# With scan_en high every scan flip-flop takes SI, by its cell function, so a D input's hold is not a shift
# requirement. The scan shift simulation shifts every chain with the functional inputs unknown and shows that
# no flop captures D while scan_en is 1. The functional SDC keeps every D input's hold. The slice input
# registers keep theirs, because their D inputs carry the slice ports' budgets. The synthesized netlist has no
# scan flip-flops yet, so the cut stands only once scan replacement has run.
set scan_data_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ SDFH* && name !~ u_slc*_input.*"] \
  -filter "lib_pin_name == D"]
if {[llength $scan_data_pins]} {
  set_false_path -hold -to $scan_data_pins
}

# CROSSINGS
# With scan_en high no D input is captured, but the timer still checks the functional crossings,
# which now join the clk_core and clk_ser trees on one clock. They keep their functional bound.
set_max_delay 833 -ignore_clock_latency -to [get_pins *.meta*/D]
# The trees are balanced for their own functional clocks, not against each other, and a
# crossing's D input is never captured in shift, so its hold is not checked.
set_false_path -hold -to [get_pins *.meta*/D]
