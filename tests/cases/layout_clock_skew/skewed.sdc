create_clock -name clk_slc -period 888 [get_ports clk_slc]
