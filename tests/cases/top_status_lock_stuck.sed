# rtl/top/config_decode.sv
# +test=slice_reset +offset=-10
# source eco1
s/aligned, locked};/aligned, locked | 4'h1};/
