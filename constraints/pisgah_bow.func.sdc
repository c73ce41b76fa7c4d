# CLOCKS
create_clock -name clk_core -period 888 [get_ports clk_core]
foreach slice {0 1 2 3} {
  create_clock -name clk_slc$slice -period 888 [get_ports clk_slc$slice]
}
create_clock -name clk_ser -period 833 [get_ports clk_ser]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation: the clock muxes select the functional clocks and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional operation: every scan flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# The scan clock is parked low in functional operation.
set_case_analysis 0 [get_ports clk_test]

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
set core_clock [at_mean_arrival clk_core]
set serial_clock [at_mean_arrival clk_ser]

# SLICE WORDS
foreach slice {0 1 2 3} {
  set slice_clock [at_mean_arrival clk_slc$slice]
  set_input_delay {*}$slice_clock -max 355 [get_ports slc${slice}_data*]
  set_input_delay {*}$slice_clock -min 0 [get_ports slc${slice}_data*]
}

# LANES
set_output_delay {*}$serial_clock -max 375 [get_ports {ln*_data* ln*_hdr*}]
set_output_delay {*}$serial_clock -min 0 [get_ports {ln*_data* ln*_hdr*}]

# STATUS
set_output_delay {*}$core_clock -max 445 [get_ports st_*]
set_output_delay {*}$core_clock -min 0 [get_ports st_*]

# SCAN PORTS
# Scan data carries nothing in functional operation, and the tester uses the ports only in shift. A quarter
# period outside leaves the rest for the longest chain end, up to 450 um from the south pins. Each bit is
# timed against the clock of its chain: bit 4s enters partition s's clk_core chain, bits 4s+1 to 4s+3 its
# clk_slcs chains (bit 4s+1 through the top's slice s input register), bits 16 to 18 are the top's clk_core
# chains and bit 19 its clk_ser chain.
foreach slice {0 1 2 3} {
  set slice_clock [at_mean_arrival clk_slc$slice]
  set core_bit [expr {4 * $slice}]
  set_input_delay {*}$core_clock -max 200 [get_ports scan_in\[$core_bit\]]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_in\[$core_bit\]]
  set_output_delay {*}$core_clock -max 200 [get_ports scan_out\[$core_bit\]]
  set_output_delay {*}$core_clock -min 0 [get_ports scan_out\[$core_bit\]]
  for {set bit [expr {4 * $slice + 1}]} {$bit < 4 * $slice + 4} {incr bit} {
    set_input_delay {*}$slice_clock -max 200 [get_ports scan_in\[$bit\]]
    set_input_delay {*}$slice_clock -min 0 [get_ports scan_in\[$bit\]]
    set_output_delay {*}$slice_clock -max 200 [get_ports scan_out\[$bit\]]
    set_output_delay {*}$slice_clock -min 0 [get_ports scan_out\[$bit\]]
  }
}
set_input_delay {*}$core_clock -max 200 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[16] scan_in[17] scan_in[18]}]
set_output_delay {*}$core_clock -max 200 [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$serial_clock -max 200 [get_ports scan_in[19]]
set_input_delay {*}$serial_clock -min 0 [get_ports scan_in[19]]
set_output_delay {*}$serial_clock -max 200 [get_ports scan_out[19]]
set_output_delay {*}$serial_clock -min 0 [get_ports scan_out[19]]

# RESETS
# Every reset asserts asynchronously. Half a period here and half inside the partitions bring every
# synchronizer its reset within one cycle.
set_max_delay 444 -ignore_clock_latency -from [get_ports rst_*]
# The partitions' reset pins lead straight to their own synchronizers.
set_max_delay 444 -ignore_clock_latency -to [get_pins {u_slice*/rst_slc_n u_slice*/rst_core_n}]
# Asynchronous reset assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_*]

# CROSSINGS
# Every sync_2ff first stage samples another clock on its D pin. At the top these carry the rate FIFOs'
# shared Gray positions and the levels of their reset handshake between clk_core and clk_ser. One clk_ser
# period keeps the bits of a Gray position within one step of each other on either side.
set_max_delay 833 -ignore_clock_latency -to [get_pins *.meta*/D]
# The first stage samples asynchronously, so its D pin has no hold requirement.
set_false_path -hold -to [get_pins *.meta*/D]
