create_clock -name clk_core -period 888 [get_ports clk_core]
