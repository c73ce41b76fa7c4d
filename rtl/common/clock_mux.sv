// Test clock mux that selects the scan clock in test mode.
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,  // static in every mode
  output logic clk_out
);

  logic test_mode_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (test_mode_n),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
