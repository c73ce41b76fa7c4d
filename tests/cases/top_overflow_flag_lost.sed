# rtl/top/config_decode.sv
# +test=slice_reset +offset=-10
# source eco1
s/assign error_events = {partition_error,/assign error_events = {partition_error \& 4'hE,/
