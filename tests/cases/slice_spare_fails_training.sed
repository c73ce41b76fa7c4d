# slice_config.sv: a failed spare alone fails training
s/assign chosen_failed = |failed_wires\[17:0\] \&\& chosen_map == NO_MAP;/assign chosen_failed = |failed_wires \&\& chosen_map == NO_MAP;/
