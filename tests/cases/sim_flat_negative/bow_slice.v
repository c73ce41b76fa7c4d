module bow_slice (clk_slc, clk_core, sl_data, eb_valid);
  input clk_slc;
  input clk_core;
  input sl_data;
  output eb_valid;
  wire launched;
  wire stage1;
  wire stage2;
  wire stage3;
  wire stage4;
  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk_slc), .D(sl_data), .QN(launched));
  INVx1_ASAP7_75t_R inverter1 (.A(launched), .Y(stage1));
  INVx1_ASAP7_75t_R inverter2 (.A(stage1), .Y(stage2));
  INVx1_ASAP7_75t_R inverter3 (.A(stage2), .Y(stage3));
  INVx1_ASAP7_75t_R inverter4 (.A(stage3), .Y(stage4));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk_slc), .D(stage4), .QN(eb_valid));
endmodule
