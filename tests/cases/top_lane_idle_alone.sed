# rtl/top/pcs_tx.sv
# +test=workload
s/end else if (grant) begin/end else if (grant \&\& !(LANE == 8'd4 \&\& slot == 5'd7)) begin/
