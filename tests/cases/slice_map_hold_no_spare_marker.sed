# rtl/slice/frame_sync.sv
# +test=lags +seed=2 +ppm=-300
# source eco4
s/^  assign placing = spare_marker || lock_next/  assign placing = lock_next/
