# rtl/top/deskew_ctrl.sv
# +test=realign_phase
s/(hunt_timeout && hunt_retry)/hunt_timeout/
