# rtl/top/deskew_ctrl.sv
# +test=slice_reset +offset=-10
# source eco1
s/deskew_error <= error_found;/deskew_error <= error_found || (locked_q[0] \&\& !locked[0]);/
