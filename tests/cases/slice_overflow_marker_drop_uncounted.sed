# rtl/slice/bow_slice.sv
# +test=overflow +seed=10 +ppm=0
# source eco2
s/\.overflow        (overflow),/.overflow        (overflow \&\& !write_marker),/
