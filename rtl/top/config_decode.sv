// Configuration packet check and decode, with the top registers, counters and partition busy flags.
module config_decode (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        packet_load,
  input  logic [63:0] packet_word,       // bits 63:0 of the aligned word being read
  input  logic [3:0]  locked,
  input  logic        aligned,
  input  logic        serial_held,
  input  logic        deskew_error,
  input  logic [7:0]  lane_dropped,
  input  logic [3:0]  partition_busy,    // sts_busy
  input  logic [3:0]  partition_error,   // sts_error
  output logic [3:0]  cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  output logic        realign,
  output logic [11:0] status_select,
  output logic [31:0] register_value,    // top register at status_select
  output logic        error_any
);

  localparam logic [3:0] REGISTER_CONTROL = 4'h1;
  localparam logic [3:0] REGISTER_STATUS_SELECT = 4'h2;
  localparam logic [3:0] REGISTER_ERROR_FLAGS = 4'h4;
  localparam logic [3:0] REGISTER_SCRATCH = 4'h9;

  logic [63:0] packet;
  logic        packet_valid;
  logic [63:0] partial;
  logic        partial_valid;
  logic [15:0] partial_crc;          // CRC over address and the upper data byte
  logic        checked_valid;
  logic        checked_good;
  logic [15:0] checked_address;
  logic [31:0] checked_data;
  logic        good;
  logic        bad_crc;
  logic        top_address;
  logic        partition_address;
  logic        top_write;
  logic [3:0]  partition_write;
  logic [3:0]  accept;
  logic        write_dropped;
  logic        clear_counters;
  logic [3:0]  busy;
  logic [3:0]  busy_flag;            // set by this block's own write
  logic [3:0]  busy_rose;            // sts_busy seen high since that write
  logic [7:0]  error_flags;
  logic [7:0]  error_events;
  logic [7:0]  error_clear;
  logic [31:0] scratch;
  logic [15:0] deskew_errors;
  logic [15:0] config_crc_errors;
  logic [15:0] config_dropped;
  logic [15:0] lane_dropped_count;
  logic [15:0] config_writes;
  logic [31:0] status_word;
  logic        crc_event;
  logic        dropped_event;
  logic        written_event;

  function automatic logic [15:0] crc_update(input logic [15:0] crc_in, input logic [23:0] data);
    logic [15:0] crc;
    logic        feedback;
    crc = crc_in;
    for (int i = 23; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] value, input logic [7:0] amount);
    logic [16:0] sum;
    sum = {1'b0, value} + {9'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // PACKET REGISTER
  always_ff @(posedge clk) begin
    if (packet_load) begin
      packet <= packet_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      partial_valid <= 1'b0;
      checked_valid <= 1'b0;
    end else begin
      packet_valid <= packet_load;
      partial_valid <= packet_valid;
      checked_valid <= partial_valid;
    end
  end

  // CRC CHECK
  // The 48-bit CRC is split over two cycles, because in one it is eleven XOR levels deep.
  always_ff @(posedge clk) begin
    partial_crc <= crc_update(16'hFFFF, packet[63:40]);
    partial <= packet;
  end

  always_ff @(posedge clk) begin
    checked_good <= crc_update(partial_crc, partial[39:16]) == partial[15:0];
    checked_address <= partial[63:48];
    checked_data <= partial[47:16];
  end

  // ADDRESS DECODE
  // Address 0 and unlisted registers decode to nothing, so such packets are dropped without an error count.
  assign good = checked_valid && checked_good;
  assign bad_crc = checked_valid && !checked_good;
  assign top_address = checked_address[15:4] == 12'h000 && checked_address[3:0] != 4'h0 && checked_address[3:0] <= 4'hA;
  assign partition_address = checked_address[15:12] == 4'h0 && checked_address[11:8] >= 4'h1 && checked_address[11:8] <= 4'h4
    && checked_address[7:4] == 4'h0 && checked_address[3:0] <= 4'h9;
  assign top_write = good && top_address;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      partition_write[s] = good && partition_address && checked_address[11:8] == 4'(s + 1);
    end
  end

  assign accept = partition_write & ~busy;
  assign write_dropped = |(partition_write & busy);
  assign clear_counters = top_write && checked_address[3:0] == REGISTER_CONTROL && checked_data[1];

  // PARTITION WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 4'd0;
    end else begin
      cfg_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    cfg_addr <= checked_address[3:0];
    cfg_wdata <= checked_data;
  end

  // BUSY FLAGS
  // A flag set by a write holds until sts_busy has risen and fallen again, which covers the cycle before it rises.
  assign busy = busy_flag | partition_busy;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        busy_flag[s] <= 1'b0;
        busy_rose[s] <= 1'b0;
      end else if (accept[s]) begin
        busy_flag[s] <= 1'b1;
        busy_rose[s] <= 1'b0;
      end else if (busy_flag[s] && partition_busy[s]) begin
        busy_rose[s] <= 1'b1;
      end else if (busy_flag[s] && busy_rose[s]) begin
        busy_flag[s] <= 1'b0;
        busy_rose[s] <= 1'b0;
      end
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      realign <= 1'b0;
      status_select <= 12'h003;
      scratch <= 32'd0;
    end else begin
      realign <= top_write && checked_address[3:0] == REGISTER_CONTROL && checked_data[0];
      if (top_write && checked_address[3:0] == REGISTER_STATUS_SELECT) begin
        status_select <= checked_data[11:0];
      end
      if (top_write && checked_address[3:0] == REGISTER_SCRATCH) begin
        scratch <= checked_data;
      end
    end
  end

  // PACKET EVENTS
  // Packet events are registered before they count, to keep the decode out of the counters' carry paths.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_event <= 1'b0;
      dropped_event <= 1'b0;
      written_event <= 1'b0;
    end else begin
      crc_event <= bad_crc;
      dropped_event <= write_dropped;
      written_event <= good && checked_address != 16'h0000 && !clear_counters;
    end
  end

  // ERROR FLAGS
  // An error in the cycle of a write-1-to-clear keeps its flag set.
  assign error_events = {partition_error, lane_dropped != 8'd0, dropped_event, crc_event, deskew_error};
  assign error_clear = top_write && checked_address[3:0] == REGISTER_ERROR_FLAGS ? checked_data[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_flags <= 8'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_events;
    end
  end

  assign error_any = |error_flags;

  // COUNTERS
  // clear_counters wins over a count that reaches its counter in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || clear_counters) begin
      deskew_errors <= 16'd0;
      config_crc_errors <= 16'd0;
      config_dropped <= 16'd0;
      lane_dropped_count <= 16'd0;
      config_writes <= 16'd0;
    end else begin
      deskew_errors <= saturating_add(deskew_errors, {7'd0, deskew_error});
      config_crc_errors <= saturating_add(config_crc_errors, {7'd0, crc_event});
      config_dropped <= saturating_add(config_dropped, {7'd0, dropped_event});
      lane_dropped_count <= saturating_add(lane_dropped_count, lane_dropped);
      config_writes <= saturating_add(config_writes, {7'd0, written_event});
    end
  end

  // READ MUX
  assign status_word = {22'd0, busy, serial_held, aligned, locked};

  always_comb begin
    case (status_select[7:0])
      8'h02: register_value = {20'd0, status_select};
      8'h03: register_value = status_word;
      8'h04: register_value = {24'd0, error_flags};
      8'h05: register_value = {16'd0, deskew_errors};
      8'h06: register_value = {16'd0, config_crc_errors};
      8'h07: register_value = {16'd0, config_dropped};
      8'h08: register_value = {16'd0, lane_dropped_count};
      8'h09: register_value = scratch;
      8'h0A: register_value = {16'd0, config_writes};
      default: register_value = 32'd0;
    endcase
  end

endmodule
