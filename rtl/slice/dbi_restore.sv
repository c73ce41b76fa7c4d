// DBI restoration of header and payload words and the stage register of the slice word.
module dbi_restore (
  input  logic         clk,
  input  logic [143:0] mapped,       // logical wires 0 to 17
  input  logic         marker_word,  // marker words are never inverted
  output logic [127:0] data
);

  logic [127:0] restored;

  for (genvar w = 0; w < 16; w++) begin : g_wire
    localparam int DBI_WIRE = w < 8 ? 16 : 17;
    assign restored[8*w +: 8] = mapped[8*w +: 8] ^ (mapped[8*DBI_WIRE +: 8] & {8{!marker_word}});
  end

  always_ff @(posedge clk) begin
    data <= restored;
  end

endmodule
