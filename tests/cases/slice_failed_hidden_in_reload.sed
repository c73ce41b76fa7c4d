# rtl/slice/slice_config.sv
# +test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
# source eco2
s/FAILED:          sts_rdata <= {13'd0, failed_wires};/FAILED:          sts_rdata <= {13'd0, core_peer_ok ? failed_wires : 19'd0};/
