read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT).part
file rename -force $::env(NETLIST_OUT).part $::env(NETLIST_OUT)
