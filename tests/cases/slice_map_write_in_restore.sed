# rtl/slice/slice_config.sv
# +test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
# source eco2
s/assign value_next = map_write ? cfg_wdata\[4:0\] : map_value;/assign value_next = map_write \&\& !restoring ? cfg_wdata[4:0] : map_value;/
