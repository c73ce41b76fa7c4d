# rtl/slice/slice_config.sv
# +test=remap +set=remap_dbi +then_set=remap_data +seed=7 +ppm=-120
s/assign launch = want \&\& !transfer_open \&\& !core_stop \&\& !restoring;/assign launch = want \&\& !transfer_open \&\& !core_stop;/
s/assign train_next = (train_pending \&\& !restored) ||/assign train_next = train_pending ||/
