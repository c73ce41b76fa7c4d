# rtl/slice/slice_config.sv
# +test=slice_reset +offset=-10
# source eco1
s/training_done, sts_lock};/training_done, 1'b1};/
