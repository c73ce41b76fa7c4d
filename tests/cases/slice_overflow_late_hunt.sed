# rtl/slice/frame_sync.sv
# +test=overflow +seed=10 +ppm=0
# source eco2
s/^          hunt <= 1'b1;/          rehunt <= '1;/
