# rtl/top/deskew_ctrl.sv
# +test=slice_reset +offset=-10
s/restart <= locked_q != 4'hF || realign/restart <= (locked_q != 4'hF \&\& !aligned) || realign/
