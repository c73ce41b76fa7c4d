# rtl/slice/frame_sync.sv
# +test=slice_reset +offset=-10
# source eco1
/if (overflow) begin/,/end else if/s/lock_loss <= 1'b1;/lock_loss <= 1'b0;/
