# CLOCKS
create_clock -name clk_slc -period 40 [get_ports clk_slc]

# CROSSINGS
# The launching flop has no hold requirement toward its own clock, which the copy's slice clock replaces.
set_false_path -hold -from [get_cells launch] -to [get_clocks clk_slc]
