# rtl/slice/frame_sync.sv
# +test=overflow +seed=10 +ppm=0
# source eco2
/if (overflow) begin/,/lock_loss/ s/lock_loss <= 1'b1;/lock_loss <= !write_marker;/
