# CLOCKS
# No clock reaches the design, so no path is timed.
create_clock -name clk_other -period 888
