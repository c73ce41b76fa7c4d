# rtl/slice/bow_slice.sv
# +test=writes
# source eco2
/^  \/\/ REMAP, DBI AND FRAME LOCK$/i\
  logic [7:0] spare_late;\
  always_ff @(posedge clk_slc) spare_late <= aligned[151:144];\

s/^    \.aligned (aligned),$/    .aligned ({spare_late, aligned[143:0]}),/
