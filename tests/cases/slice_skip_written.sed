# frame_sync.sv: a wire that drops its lock ends the frame lock only in a marker word, so a skip word with an
# error on one wire is written as data
s/end else if (!all_locked || (any_marker \&\& !marker_word)) begin/end else if (any_marker \&\& (!all_locked || !marker_word)) begin/
