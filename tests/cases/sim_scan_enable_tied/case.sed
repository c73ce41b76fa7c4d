# The first flop of the configuration address register loses its scan enable, so in shift it captures its
# functional input and chain 0 carries that input onward.
/cfg_addr_port\[0\]\$_DFF_P_ /,/;/s/\.SE([^)]*)/.SE(1'b0)/
