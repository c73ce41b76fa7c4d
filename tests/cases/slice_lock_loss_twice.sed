# rtl/slice/bow_slice.sv
# +test=faults_early +seed=3 +ppm=120
# source eco2
/^  \/\/ CONFIGURATION AND STATUS$/i\
  logic [1:0] loss_again;\
  always_ff @(posedge clk_slc) loss_again <= {loss_again[0], lock_loss};\

s/^    \.lock_loss       (lock_loss),$/    .lock_loss       (lock_loss || loss_again[1]),/
