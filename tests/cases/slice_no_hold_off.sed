# wire_align.sv: a candidate that misses its marker may take the next word again
s/hold_off <= !slip_hold \&\& lose \&\& !locked;/hold_off <= 1'b0;/
