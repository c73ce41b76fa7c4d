// Header check of data frames against the CRC-16 and sequence number of the previous data frame.
module frame_crc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_lock,
  input  logic         map_change,      // the frame in flight mixes two maps
  input  logic         write,
  input  logic         write_marker,
  input  logic [127:0] data,
  output logic         crc_error,
  output logic         sequence_error
);

  localparam logic [15:0] POLYNOMIAL = 16'h1021;

  // CRC of one word taken from bit 127 down to bit 0
  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [127:0] word);
    logic [15:0] value;
    value = crc;
    for (int i = 127; i >= 0; i--) begin
      value = {value[14:0], 1'b0} ^ (POLYNOMIAL & {16{value[15] ^ word[i]}});
    end
    return value;
  endfunction

  // The CRC is linear, so each result bit is the parity of a fixed set of input bits.
  // The sets are found at elaboration, which makes every bit a balanced XOR tree.
  function automatic logic [127:0] word_mask(input int k);
    logic [127:0] mask;
    logic [15:0] result;
    for (int i = 0; i < 128; i++) begin
      result = crc_word(16'h0000, 128'd1 << i);
      mask[i] = result[k];
    end
    return mask;
  endfunction

  function automatic logic [15:0] state_mask(input int k);
    logic [15:0] mask;
    logic [15:0] result;
    for (int j = 0; j < 16; j++) begin
      result = crc_word(16'd1 << j, 128'd0);
      mask[j] = result[k];
    end
    return mask;
  endfunction

  logic        expect_header;
  logic        data_frame;      // the current frame is a data frame
  logic        chain_valid;     // a whole data frame was received since the lock
  logic [7:0]  sequence_number;
  logic [15:0] crc_run;
  logic [15:0] contribution;    // CRC of the last word from a zero start
  logic        payload;
  logic        header;
  logic        data_header;
  logic        payload_word;
  logic [15:0] word_share;
  logic [15:0] state_share;

  // WORD POSITION
  assign header = write && !write_marker && expect_header;
  assign data_header = header && !data[0];
  assign payload_word = write && !write_marker && !expect_header && data_frame;

  // WORD SHARE
  // The word's share is registered a cycle ahead of the running state.
  for (genvar k = 0; k < 16; k++) begin : g_parity
    localparam logic [127:0] WORD_MASK = word_mask(k);
    localparam logic [15:0] STATE_MASK = state_mask(k);

    assign word_share[k] = ^(data & WORD_MASK);
    assign state_share[k] = ^(crc_run & STATE_MASK);
  end

  always_ff @(posedge clk) begin
    contribution <= word_share;
  end

  // HEADER CHECK
  always_ff @(posedge clk) begin
    if (!rst_n || !frame_lock) begin
      expect_header <= 1'b0;
      data_frame <= 1'b0;
      chain_valid <= 1'b0;
      payload <= 1'b0;
      crc_error <= 1'b0;
      sequence_error <= 1'b0;
    end else begin
      payload <= payload_word;
      crc_error <= data_header && chain_valid && !map_change && data[31:16] != crc_run;
      sequence_error <= data_header && chain_valid && !map_change && data[15:8] != sequence_number + 8'd1;

      if (write) begin
        expect_header <= write_marker;
      end

      if (header) begin
        data_frame <= !data[0];
      end

      // A frame that mixes two maps is not a reference for the next header.
      if (map_change) begin
        chain_valid <= 1'b0;
      end else if (data_header) begin
        chain_valid <= 1'b1;
      end
    end
  end

  // SEQUENCE AND RUNNING CRC
  always_ff @(posedge clk) begin
    if (data_header) begin
      sequence_number <= data[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (data_header) begin
      crc_run <= 16'hFFFF;
    end else if (payload) begin
      crc_run <= state_share ^ contribution;
    end
  end

endmodule
