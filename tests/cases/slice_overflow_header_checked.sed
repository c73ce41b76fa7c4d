# rtl/slice/frame_crc.sv
# +test=overflow +seed=10 +ppm=0
# source eco2
s/data_header \&\& counting \&\& chain_valid/data_header \&\& chain_valid/
