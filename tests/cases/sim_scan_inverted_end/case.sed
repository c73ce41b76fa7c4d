# The port buffer in front of scan_out[0] becomes an inverter, which flips chain 0's inversion, and the
# shift must still pass, comparing that chain against the sequence with its new parity.
/^ *BUF[^ ]*_ASAP7_75t_[A-Z]* [^ ]* (\.A(/{
  N
  /\.Y(scan_out\[0\])/s/^\( *\)BUF[^ ]*_ASAP7_75t_\([A-Z]*\) /\1INVx2_ASAP7_75t_\2 /
}
