# rtl/slice/elastic_buffer.sv
# +test=overflow +seed=10 +ppm=0
# source eco2
s/\.enable      (write_enable \&\& write_select\[i\]),/.enable      ((write_enable \&\& write_select[i]) || (overflow \&\& write_select[(i + 1) % EB_DEPTH])),/
