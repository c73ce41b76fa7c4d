add_global_connection -net $::env(KIT_POWER_NET) -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net $::env(KIT_GROUND_NET) -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
