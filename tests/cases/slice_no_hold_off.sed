# rtl/slice/wire_align.sv
# +test=resets +seed=11 +ppm=280 +verilator+rand+reset+2
s/hold_off <= !slip_hold \&\& lose \&\& !locked;/hold_off <= 1'b0;/
