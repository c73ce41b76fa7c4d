# rtl/slice/bow_slice.sv
# +test=overflow +seed=10 +ppm=0
# source eco2
s/\.hunt        (hunt),/.hunt        (hunt \&\& frame_lock),/
