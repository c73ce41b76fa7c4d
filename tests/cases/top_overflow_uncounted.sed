# rtl/slice/slice_config.sv
# +test=slice_reset +offset=-10
# source eco1
s/\.event_in     (overflow),/.event_in     (1'b0),/
