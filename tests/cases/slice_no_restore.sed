# slice_config.sv: a core reset alone trains again instead of taking the held result back
s/assign launch = want \&\& !transfer_open \&\& !core_stop \&\& !restoring;/assign launch = want \&\& !transfer_open \&\& !core_stop;/
s/assign train_next = (train_pending \&\& !restored) ||/assign train_next = train_pending ||/
