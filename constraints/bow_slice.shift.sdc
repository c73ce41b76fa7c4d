# CLOCKS
# In test mode the top hands its scan clock to both clock ports, each through the branch that carries the
# functional clock. The copy on clk_core has a name of its own, so that each port's budget counts from the
# registers of its own tree. Paths between the two are timed as on one clock.
create_clock -name clk_test -period 5000 [get_ports clk_slc]
create_clock -name clk_test_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Test mode: the reset synchronizers pass the reset ports straight through.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its SI input.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {eb_data* eb_valid eb_marker}]
set_load 5 [get_ports {sts_* scan_out*}]

source /opt/signoff/sdc.tcl
set test_clock [at_mean_arrival clk_test]
set test_core_clock [at_mean_arrival clk_test_core]

# SCAN PORTS
# The tester's share is 1500 ps at the top's south pins, and the top adds up to 300 ps of repeated wire
# to the farthest partition.
# Chain 0 runs on the clk_core tree and chains 1 to 3 on the clk_slc tree.
set_input_delay {*}$test_core_clock -max 1800 [get_ports {scan_in[0]}]
set_input_delay {*}$test_core_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$test_core_clock -max 1800 [get_ports {scan_out[0]}]
set_output_delay {*}$test_core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$test_clock -max 1800 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$test_clock -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$test_clock -max 1800 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$test_clock -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# FUNCTIONAL PORTS
# They keep their functional budgets. The wires are the same, and the longer period only adds margin.
set_input_delay {*}$test_clock -max 400 [get_ports sl_data*]
set_input_delay {*}$test_clock -min 0 [get_ports sl_data*]
set_output_delay {*}$test_core_clock -max 120 [get_ports {eb_data* eb_valid eb_marker}]
set_output_delay {*}$test_core_clock -min -45 [get_ports {eb_data* eb_valid eb_marker}]
set_input_delay {*}$test_core_clock -max 470 [get_ports cfg_*]
set_input_delay {*}$test_core_clock -min 0 [get_ports cfg_*]
set_output_delay {*}$test_core_clock -max 600 [get_ports sts_*]
set_output_delay {*}$test_core_clock -min 0 [get_ports sts_*]

# RESETS
# In test mode each reset port reaches every register of its domain through the bypassed synchronizer.
# Half the test period here and half at the top.
set_max_delay 2500 -ignore_clock_latency -from [get_ports {rst_slc_n rst_core_n}]
# The reset is held steady through a shift, so it has no hold requirement.
set_false_path -hold -from [get_ports {rst_slc_n rst_core_n}]

# CROSSINGS
# With scan_en high no D input is captured, but the timer still checks the functional crossings,
# which now join the clk_slc and clk_core trees on one clock. They keep their functional bound.
set_max_delay 888 -ignore_clock_latency -to [get_pins *.meta*/D]
# The trees are balanced for their own functional clocks, not against each other, and a
# crossing's D input is never captured in shift, so its hold is not checked.
set_false_path -hold -to [get_pins *.meta*/D]

# The held data of the elastic buffer, the configuration bundle and the training results keep their
# functional bound toward the other branch, and their hold there is not checked, for the same reason. The
# bounds name the capturing branch, so that the chains through these registers and their scan outputs keep
# the shift period and their hold checks.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_buffer.entry*] -to [get_clocks clk_test_core]
set_max_delay 888 -ignore_clock_latency -from [get_cells u_config.bundle*] -to [get_clocks clk_test]
set_max_delay 888 -ignore_clock_latency -from [get_cells u_config.u_receive.result_failed*] \
  -to [get_clocks clk_test_core]
# Held data is never captured through D in shift, so it has no hold requirement toward the other branch.
set_false_path -hold -from [get_cells u_buffer.entry*] -to [get_clocks clk_test_core]
set_false_path -hold -from [get_cells u_config.bundle*] -to [get_clocks clk_test]
set_false_path -hold -from [get_cells u_config.u_receive.result_failed*] -to [get_clocks clk_test_core]
