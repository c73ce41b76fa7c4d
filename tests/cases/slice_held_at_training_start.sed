# rtl/slice/config_receive.sv
# +test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
# source eco2
/^  \/\/ HELD RESULT/,/held_valid <= 1'b1;/ s/end else if (finish) begin/end else if (finish || prbs_restart) begin/
