# rtl/slice/slice_config.sv
# +test=faults_early +seed=3 +ppm=120
s/assign chosen_failed = |failed_wires\[17:0\] \&\& chosen_map == NO_MAP;/assign chosen_failed = |failed_wires \&\& chosen_map == NO_MAP;/
