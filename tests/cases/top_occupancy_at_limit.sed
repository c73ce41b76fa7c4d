# rtl/top/deskew_ctrl.sv
# +test=deskew
s/over_full\[s\] = occupancy\[s\] > 7.(MAX_OCCUPANCY);/over_full[s] = occupancy[s] >= 7'(MAX_OCCUPANCY);/
