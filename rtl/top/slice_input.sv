// Input register of one slice's wires in the west strip, ahead of the partition's own input register.
module slice_input (
  input  logic         clk,
  input  logic [151:0] pins,
  output logic [151:0] word
);

  always_ff @(posedge clk) begin
    word <= pins;
  end

endmodule
