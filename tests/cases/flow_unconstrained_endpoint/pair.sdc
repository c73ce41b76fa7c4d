create_clock -name clk -period 888 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
