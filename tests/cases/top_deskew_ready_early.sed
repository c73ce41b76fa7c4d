# rtl/top/read_pointer.sv
# +test=realign_phase
s/ready_next\[s\] = write_count\[s\] != read_count && write_count\[s\] != read_count_inc;/ready_next[s] = write_count[s] != read_count;/
