# rtl/top/deskew_buffer.sv
# +test=workload
s/\.ren   (read),/.ren   (1'b1),/
