module pair (clk, d, q);
  input clk;
  input d;
  output q;
  wire first_n;
  wire first;
  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk), .D(d), .QN(first_n));
  INVx1_ASAP7_75t_R first_inv (.A(first_n), .Y(first));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clk), .D(first), .QN(q));
endmodule
