// Two-flop synchronizer for level signals entering a clock domain.
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;  // first stage, read only by the second

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
