// One band's copy of the deskew read pointer, which every band computes alike.
module read_pointer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            restart,
  input  logic [3:0][6:0] write_count,   // per slice, address and lap
  input  logic            room,
  output logic            advance,
  output logic [6:0]      read_count,    // entry on the macros' read data this cycle
  output logic [5:0]      read_address
);

  logic [3:0] ready;        // per slice, the entry at read_count was written before the edge that read it
  logic       room_copy;
  logic [6:0] read_count_inc;
  logic [6:0] read_count_next;
  logic [3:0] ready_next;

  // ADVANCE OR HOLD
  assign advance = &ready && room_copy;
  assign read_count_inc = read_count + 7'd1;
  assign read_count_next = advance ? read_count_inc : read_count;
  assign read_address = read_count_next[5:0];

  // READY FLAGS FOR THE NEXT ENTRY
  // The flags are found a cycle ahead from registered counts, so that the loop is one AND gate and a mux.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (advance) begin
        ready_next[s] = write_count[s] != read_count && write_count[s] != read_count_inc;
      end else begin
        ready_next[s] = write_count[s] != read_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      read_count <= 7'd0;
      ready <= 4'd0;
    end else begin
      read_count <= read_count_next;
      ready <= ready_next;
    end
  end

  // ROOM IN EVERY LANE FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_copy <= 1'b0;
    end else begin
      room_copy <= room;
    end
  end

endmodule
