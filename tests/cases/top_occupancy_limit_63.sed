# rtl/top/deskew_ctrl.sv
# +test=deskew
s/parameter int MAX_OCCUPANCY = 48,/parameter int MAX_OCCUPANCY = 63,/
