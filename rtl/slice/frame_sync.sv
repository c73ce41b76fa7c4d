// Slice frame lock across the mapped wires, slip and hunt commands, and the write decision.
module frame_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [18:0] marker,
  input  logic [18:0] skip,
  input  logic [18:0] locked,
  input  logic [18:0] offset_high,
  input  logic [18:0] used,
  input  logic        overflow,       // the word in the elastic buffer stage was dropped
  output logic        marker_word,
  output logic        frame_lock,
  output logic        write,
  output logic        write_marker,
  output logic        hunt,
  output logic        rehunt,
  output logic [18:0] slip,
  output logic        lock_loss
);

  logic        all_locked;
  logic        any_marker;
  logic        locked_marker;  // a locked wire presents its marker
  logic        all_skip;
  logic        late_marker;
  logic        early_high;
  logic        late;           // markers seen on part of the wires one word ago
  logic [18:0] early;

  // WORD CLASSIFICATION
  assign all_locked = &(locked | ~used);
  assign marker_word = &(marker | ~used);
  assign any_marker = |(marker & used);
  assign locked_marker = |(marker & used & locked);
  assign all_skip = &(skip | ~used);
  assign late_marker = &(marker | ~used | early);
  assign early_high = &(offset_high | ~early);

  // LOCK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_lock <= 1'b0;
      late <= 1'b0;
      write <= 1'b0;
      hunt <= 1'b0;
      rehunt <= 1'b0;
      slip <= '0;
      lock_loss <= 1'b0;
    end else begin
      write <= 1'b0;
      hunt <= 1'b0;
      rehunt <= 1'b0;
      slip <= '0;
      lock_loss <= 1'b0;
      late <= 1'b0;

      if (frame_lock) begin
        if (overflow) begin
          frame_lock <= 1'b0;
          hunt <= 1'b1;
          lock_loss <= 1'b1;
        end else if (!all_locked || (any_marker && !marker_word)) begin
          frame_lock <= 1'b0;
          lock_loss <= 1'b1;
        end else begin
          write <= !all_skip;
        end
      end else if (late) begin
        // The earlier wires move back one word only when the rest present the marker now.
        // Wires still locking give no decision, because each locks on its own marker word.
        if (all_locked && late_marker && !(|(marker & early)) && early_high) begin
          slip <= early;
        end else if (all_locked) begin
          rehunt <= 1'b1;
          lock_loss <= 1'b1;
        end
      end else if (all_locked && marker_word) begin
        frame_lock <= 1'b1;
        write <= 1'b1;
      end else if (locked_marker) begin
        late <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    early <= marker & used & locked;
    write_marker <= marker_word;
  end

endmodule
