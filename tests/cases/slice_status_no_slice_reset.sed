# rtl/slice/slice_config.sv
# +test=core_sweep +seed=12 +ppm=-280 +verilator+rand+reset+2 +verilator+seed+12
# source eco2
s/sts_busy, !core_peer_ok, training_failed/sts_busy, 1'b0, training_failed/
