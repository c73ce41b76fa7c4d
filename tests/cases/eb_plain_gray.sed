s/localparam logic \[4:0\] FIRST = 5'(16 - EB_DEPTH);/localparam logic [4:0] FIRST = 5'd0;/
s/localparam logic \[4:0\] LAST = 5'(15 + EB_DEPTH);/localparam logic [4:0] LAST = 5'(2 * EB_DEPTH - 1);/
s/write_limit <= 5'd16;/write_limit <= 5'(EB_DEPTH);/
