# rtl/slice/frame_sync.sv
# +test=errors +set=errors +seed=6 +ppm=300
s/end else if (!all_locked || (any_marker \&\& !marker_word)) begin/end else if (any_marker \&\& (!all_locked || !marker_word)) begin/
