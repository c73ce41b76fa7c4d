# CLOCKS
create_clock -name clk_slc -period 888 [get_ports clk_slc]
create_clock -name clk_core -period 888 [get_ports clk_core]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
# The top drives every input through a BUFx4. The deskew macro pin (5 fF) and about 20 um of wire load
# eb_, a repeater and a short wire load the other outputs.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {eb_data* eb_valid eb_marker}]
set_load 5 [get_ports {sts_* scan_out*}]

source /opt/signoff/sdc.tcl
set slice_clock [at_mean_arrival clk_slc]
set core_clock [at_mean_arrival clk_core]

# SLICE WORD
# 355 ps at the top's pins, plus the port buffer in the west strip and its 17 um to this pin (39 ps in the
# first placed top, 45 ps allowed).
set_input_delay {*}$slice_clock -max 400 [get_ports sl_data*]
set_input_delay {*}$slice_clock -min 0 [get_ports sl_data*]

# ELASTIC BUFFER READ PORT
# The top's share: 10 ps of wire over the deskew macro, its 50 ps setup, and 60 ps for the top's own
# clk_core skew. Hold: the macro's 50 ps hold less 5 ps of the shortest top wire.
set_output_delay {*}$core_clock -max 120 [get_ports {eb_data* eb_valid eb_marker}]
set_output_delay {*}$core_clock -min -45 [get_ports {eb_data* eb_valid eb_marker}]

# CONFIGURATION AND STATUS
# cfg_ leaves a register of the configuration decode in the south of the top and runs up to 400 um to the
# farthest partition: 410 ps in the first placed top, plus 60 ps of the top's own clk_core skew.
set_input_delay {*}$core_clock -max 470 [get_ports cfg_*]
set_input_delay {*}$core_clock -min 0 [get_ports cfg_*]
# sts_ runs the same way back and through the status select to a register: 510 ps in the first placed top,
# plus its 30 ps setup and 60 ps of skew.
set_output_delay {*}$core_clock -max 600 [get_ports sts_*]
set_output_delay {*}$core_clock -min 0 [get_ports sts_*]

# SCAN PORTS
# Scan data carries nothing in functional operation. The top gives its scan ports 200 ps outside, and its
# repeated wire between the south pins and the farthest partition takes up to 300 ps more (276 ps to the
# fourth partition in the closing top, run pisgah_bow-closing). Each bit is timed against
# the clock of its chain: the stitching puts clk_core on chain 0 and clk_slc on chains 1 to 3.
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[0]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core_clock -max 500 [get_ports {scan_out[0]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$slice_clock -max 500 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$slice_clock -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$slice_clock -max 500 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$slice_clock -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# RESETS
# Both resets assert asynchronously into their reset synchronizers. Half a period here and half at the
# top bring every synchronizer the reset within one cycle.
set_max_delay 444 -ignore_clock_latency -from [get_ports {rst_slc_n rst_core_n}]
# Asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports {rst_slc_n rst_core_n}]

# CROSSINGS
# Every sync_2ff first stage samples another clock on its D pin. One period keeps the bits of a Gray
# position within one step of each other and delays a toggle or level by at most a cycle.
set_max_delay 888 -ignore_clock_latency -to [get_pins *.meta*/D]
# The first stage samples asynchronously, so its D pin has no hold requirement.
set_false_path -hold -to [get_pins *.meta*/D]

# Elastic-buffer entries are written in clk_slc and read into the eb_ registers in clk_core. An entry is
# written no later than the write position that announces it, which takes two clk_core edges to pass the
# synchronizer, so one period is ample.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_buffer.entry*] -to [get_clocks clk_core]
# The read waits for the synchronized position, so the entry is stable around the capturing edge.
set_false_path -hold -from [get_cells u_buffer.entry*] -to [get_clocks clk_core]

# The configuration bundle is held in clk_core while its request toggle crosses, and clk_slc takes it one
# edge after the toggle leaves the synchronizer.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_config.bundle*] -to [get_clocks clk_slc]
# The bundle changes only while no request is open, so it has no hold requirement.
set_false_path -hold -from [get_cells u_config.bundle*] -to [get_clocks clk_slc]

# The training results are held in clk_slc while their toggle crosses, in the same way.
set_max_delay 888 -ignore_clock_latency -from [get_cells u_config.u_receive.result_failed*] -to [get_clocks clk_core]
# The results change only when a new toggle is sent, so they have no hold requirement.
set_false_path -hold -from [get_cells u_config.u_receive.result_failed*] -to [get_clocks clk_core]
