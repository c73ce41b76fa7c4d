# CLOCKS
# Each slice clock at 40 ps, shorter than the four inverters between the two flops of every copy.
create_clock -name clk_core -period 888 [get_ports clk_core]
foreach slice {0 1 2 3} {
  create_clock -name clk_slc$slice -period 40 [get_ports clk_slc$slice]
}

# PORTS
foreach slice {0 1 2 3} {
  set_input_delay -clock clk_slc$slice 0 [get_ports slc_data[$slice]]
  set_output_delay -clock clk_slc$slice 0 [get_ports st_valid[$slice]]
}
