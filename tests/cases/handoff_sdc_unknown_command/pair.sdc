current_design pair
set_units -time ps -capacitance fF
create_clock -name clk -period 888.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_input_delay 355.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {first_reg/CLK}] [get_ports {d}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {first_reg/CLK}] [get_ports {d}]
set_output_delay 375.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {first_reg/CLK}] [get_ports {q}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -reference_pin [get_pins {first_reg/CLK}] [get_ports {q}]
set_load -pin_load 5.0000 [get_ports {q}]
