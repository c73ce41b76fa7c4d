# rtl/slice/frame_sync.sv
# +test=slice_reset +offset=-10
# source eco1
s/if (overflow) begin/if (1'b0) begin/
