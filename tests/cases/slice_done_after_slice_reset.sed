# rtl/slice/slice_config.sv
# +test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
# source eco2
s/evaluate <= result_arrived;/evaluate <= result_arrived || empty_arrived \&\& !restoring;/
