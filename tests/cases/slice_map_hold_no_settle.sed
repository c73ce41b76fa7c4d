# rtl/slice/frame_sync.sv
# +test=lags +seed=2 +ppm=-300
# source eco4
s/ || move || spare_slip_next$/ || spare_slip_next/
s/^                   || spare_slip || spare_rehunt_next;/                   || spare_rehunt_next;/
