// Self-synchronizing PRBS-15 checker of one raw wire for training and live checking.
module prbs_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [22:0] stream,      // stream[7:0] is the current byte, stream[22] the earliest bit
  input  logic        restart,     // training starts again
  input  logic        training,
  input  logic        live,
  output logic        failed,      // window held an error or has not closed
  output logic        live_error
);

  logic [7:0]  data;
  logic [7:0]  mismatch;
  logic [7:0]  zero_run;
  logic [7:0]  clean_from_top;     // no mismatch from bit 7 down to bit k
  logic [7:0]  clean_from_bottom;  // no mismatch from bit 0 up to bit k
  logic [7:0]  ones_from_top;      // a one from bit 7 down to bit k
  logic [2:0]  sync_bit;
  logic [7:0]  after_sync;
  logic [4:0]  run;                // matched bits in a row, up to 16
  logic        run_ones;           // the run holds a one
  logic        synced;
  logic [10:0] window_count;       // words since synchronization
  logic        window_error;
  logic        sync_now;
  logic        closed;
  logic        word_error;
  logic [2:0]  trailing;

  // PREDICTION
  // Bit k of the current byte is predicted from the bits 15 and 14 places earlier.
  assign data = stream[7:0];

  for (genvar k = 0; k < 8; k++) begin : g_bit
    assign mismatch[k] = stream[k] ^ stream[k+14] ^ stream[k+15];
    assign zero_run[k] = ~|stream[k+14:k];
    assign clean_from_top[k] = ~|mismatch[7:k];
    assign clean_from_bottom[k] = ~|mismatch[k:0];
    assign ones_from_top[k] = |data[7:k];
    assign after_sync[k] = k < 32'(sync_bit);
  end

  // SYNCHRONIZATION
  // With a run of 8 to 15 matched bits before this byte, 16 in a row are reached at bit run - 8.
  assign sync_bit = run[2:0];
  assign sync_now = !synced && run[4:3] == 2'b01 && clean_from_top[sync_bit]
                    && (run_ones || ones_from_top[sync_bit]);

  always_comb begin
    trailing = 3'd0;
    for (int k = 0; k < 7; k++) begin
      if (clean_from_bottom[k]) begin
        trailing = 3'(k + 1);
      end
    end
  end

  // WINDOW
  assign closed = &window_count;
  assign word_error = synced ? (|mismatch || |zero_run) : (sync_now && |(mismatch & after_sync));

  always_ff @(posedge clk) begin
    if (!rst_n || restart || !training) begin
      run <= 5'd0;
      run_ones <= 1'b0;
      synced <= 1'b0;
      window_count <= 11'd0;
      window_error <= 1'b0;
    end else begin
      if (mismatch == 8'd0) begin
        run <= run[4] || run[3] ? 5'd16 : run + 5'd8;
        run_ones <= run_ones || |data;
      end else begin
        run <= {2'b00, trailing};
        run_ones <= |(data & clean_from_bottom);
      end

      if (sync_now) begin
        synced <= 1'b1;
      end

      if (synced && !closed) begin
        window_count <= window_count + 11'd1;
      end

      if (word_error && (sync_now || !closed)) begin
        window_error <= 1'b1;
      end
    end
  end

  assign failed = window_error || !closed;

  // LIVE CHECK
  // The live check needs no window, so every mismatch and zero run counts.
  assign live_error = live && (|mismatch || |zero_run);

endmodule
