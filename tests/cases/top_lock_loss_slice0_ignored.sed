# rtl/top/deskew_ctrl.sv
# +test=slice_reset +offset=-10
# source eco1
s/restart <= locked_q != 4'hF ||/restart <= locked_q[3:1] != 3'h7 ||/
