# The second flop of the configuration address register has its scan input tied low, so chain 0 is cut there.
/cfg_addr_port\[1\]\$_DFF_P_ /,/;/s/\.SI([^)]*)/.SI(1'b0)/
