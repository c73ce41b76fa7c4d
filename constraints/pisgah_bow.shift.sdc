# CLOCKS
create_clock -name clk_test -period 5000 [get_ports clk_test]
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
set test_clock [at_mean_arrival clk_test]

# SCAN PORTS
# The tester's share is 1500 ps of the 5 ns shift cycle on either side.
set_input_delay {*}$test_clock -max 1500 [get_ports scan_in*]
set_input_delay {*}$test_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$test_clock -max 1500 [get_ports scan_out*]
set_output_delay {*}$test_clock -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They keep their functional budgets. The wires are the same, and the longer period only adds margin.
set_input_delay {*}$test_clock -max 355 [get_ports slc*_data*]
set_input_delay {*}$test_clock -min 0 [get_ports slc*_data*]
set_output_delay {*}$test_clock -max 375 [get_ports {ln*_data* ln*_hdr*}]
set_output_delay {*}$test_clock -min 0 [get_ports {ln*_data* ln*_hdr*}]
set_output_delay {*}$test_clock -max 445 [get_ports st_*]
set_output_delay {*}$test_clock -min 0 [get_ports st_*]

# RESETS
# In test mode each reset port reaches the registers of its domain through the bypassed synchronizer.
# Half a period here and half inside the partitions, as in functional operation.
set_max_delay 444 -ignore_clock_latency -from [get_ports rst_*]
# The partitions' reset pins lead straight to their own synchronizers.
set_max_delay 444 -ignore_clock_latency -to [get_pins {u_slice*/rst_slc_n u_slice*/rst_core_n}]
# The reset is held steady through a shift, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_*]

# CROSSINGS
# With scan_en high no D input is captured, but the timer still checks the functional crossings,
# which now join the clk_core and clk_ser trees on one clock. They keep their functional bound.
set_max_delay 833 -ignore_clock_latency -to [get_pins *.meta*/D]
# The trees are balanced for their own functional clocks, not against each other, and a
# crossing's D input is never captured in shift, so its hold is not checked.
set_false_path -hold -to [get_pins *.meta*/D]
