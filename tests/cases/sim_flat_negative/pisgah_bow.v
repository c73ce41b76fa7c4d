module pisgah_bow (clk_core, clk_slc0, clk_slc1, clk_slc2, clk_slc3, slc_data, st_valid);
  input clk_core;
  input clk_slc0;
  input clk_slc1;
  input clk_slc2;
  input clk_slc3;
  input [3:0] slc_data;
  output [3:0] st_valid;
  bow_slice u_slice0 (.clk_slc(clk_slc0), .clk_core(clk_core), .sl_data(slc_data[0]), .eb_valid(st_valid[0]));
  bow_slice u_slice1 (.clk_slc(clk_slc1), .clk_core(clk_core), .sl_data(slc_data[1]), .eb_valid(st_valid[1]));
  bow_slice u_slice2 (.clk_slc(clk_slc2), .clk_core(clk_core), .sl_data(slc_data[2]), .eb_valid(st_valid[2]));
  bow_slice u_slice3 (.clk_slc(clk_slc3), .clk_core(clk_core), .sl_data(slc_data[3]), .eb_valid(st_valid[3]));
endmodule
