// Selection of the 18 logical wires from the 19 physical wires by the map in use.
module wire_remap (
  input  logic [151:0] aligned,   // physical wires 0 to 18
  input  logic [4:0]   map,       // logical wire replaced by the spare, 18 to 31 for none
  output logic [143:0] mapped,    // logical wires 0 to 17
  output logic [18:0]  used       // physical wires that carry a logical wire
);

  logic [17:0] replaced;

  for (genvar w = 0; w < 18; w++) begin : g_wire
    assign replaced[w] = map == 5'(w);
    assign mapped[8*w +: 8] = replaced[w] ? aligned[8*18 +: 8] : aligned[8*w +: 8];
    assign used[w] = !replaced[w];
  end

  assign used[18] = |replaced;

endmodule
