// Frame tracking of the aligned read stream for one band, with the marker look-ahead.
module frame_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  input  logic [5:0] word_address,   // deskew entry on the read data this cycle
  input  logic       header_type,    // bit 0 of slice 0's read data, 1 for a configuration frame
  output logic       shift,          // the lanes move the read word into their hold register
  output logic       emit,           // the hold register leaves as a data block this cycle
  output logic       packet_load     // the read data holds a configuration packet
);

  logic consume;
  logic header_now;
  logic word_valid;      // read word register holds a consumed word
  logic word_marker;
  logic word_forward;
  logic config_frame;    // the frame being read is a configuration frame
  logic hold_pending;    // marker in the hold register waits for its header
  logic hold_pending_next;
  logic emit_next;

  // WORD TYPE BY ADDRESS
  assign consume = advance && !restart;
  assign header_now = consume && word_address == 6'd1;
  assign packet_load = consume && config_frame && word_address > 6'd1;
  assign shift = word_valid;

  // HOLD REGISTER
  // A marker stays in the hold register until its header is read, so that a configuration frame can be dropped
  // whole. The header is always the next word read after its marker.
  always_comb begin
    if (word_valid && word_marker) begin
      hold_pending_next = !header_now;
      emit_next = header_now && !header_type;
    end else if (word_valid) begin
      hold_pending_next = 1'b0;
      emit_next = word_forward;
    end else begin
      hold_pending_next = hold_pending && !header_now;
      emit_next = hold_pending && header_now && !header_type;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      word_forward <= 1'b0;
      config_frame <= 1'b0;
      hold_pending <= 1'b0;
      emit <= 1'b0;
    end else begin
      word_valid <= consume;
      word_marker <= word_address == 6'd0;
      word_forward <= word_address == 6'd1 ? !header_type : !config_frame;
      if (header_now) begin
        config_frame <= header_type;
      end
      hold_pending <= hold_pending_next;
      emit <= emit_next;
    end
  end

endmodule
