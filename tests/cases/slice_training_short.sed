# rtl/slice/config_receive.sv
# +test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
# source eco2
s/train_count <= 12'd0;/train_count <= 12'd16;/
