// Shared pointers of the eight lane FIFOs, their clock crossing and the reset handshake between the two sides.
module fifo_ctrl #(
  parameter int ROOM_LIMIT = 120    // most entries in use that still leave room for every word in flight
) (
  input  logic       core_clock,
  input  logic       core_reset_n,
  input  logic       emit,            // a lane block leaves the hold registers this cycle
  output logic       room,
  output logic       write_enable,
  output logic       write_clear,
  output logic [7:0] dropped,         // aligned words lost to a serial-side reset, one cycle's worth
  output logic       serial_held,

  input  logic       ser_clock,
  input  logic       ser_reset_n,
  output logic       grant,           // every lane reads its FIFO in this slot
  output logic       read_clear
);

  // CORE SIDE
  logic       core_reset;
  logic       write_hold;        // the write side neither writes nor samples the sent count
  logic       write_ready;
  logic       write_cleared;
  logic       write_ack;         // frozen long enough for the sent count to settle
  logic       flush_request;     // core reset, kept until the serial side has frozen
  logic [2:0] hold_age;
  logic       residual_event;
  logic       read_hold_seen;
  logic [7:0] write_count;
  logic [7:0] write_count_inc;
  logic [7:0] write_gray;
  logic [7:0] sent_gray_sync;
  logic [7:0] sent_count_sync;
  logic [7:0] used;

  // SERIAL SIDE
  logic       ser_reset;
  logic       read_hold;         // the read side neither reads nor samples the write count
  logic       read_hold_next;
  logic       read_ready;
  logic       read_cleared;
  logic       flush_seen;
  logic       ack_seen;
  logic [7:0] write_gray_sync;
  logic [4:0] slot;
  logic [7:0] read_count;
  logic [7:0] read_count_inc;
  logic [7:0] read_count_inc2;
  logic [7:0] read_gray;
  logic [7:0] read_gray_inc;
  logic       available_one;
  logic       available_two;
  logic       sent;              // a data block is loaded into the lane output registers
  logic [7:0] sent_count;
  logic [7:0] sent_count_inc;
  logic [7:0] sent_gray;

  // CROSSINGS
  sync_2ff #(.WIDTH(8)) u_sent_sync (
    .clk (core_clock),
    .d   (sent_gray),
    .q   (sent_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_read_hold_sync (
    .clk (core_clock),
    .d   (read_hold),
    .q   (read_hold_seen)
  );

  sync_2ff #(.WIDTH(8)) u_write_sync (
    .clk (ser_clock),
    .d   (write_gray),
    .q   (write_gray_sync)
  );

  sync_2ff #(.WIDTH(1)) u_flush_sync (
    .clk (ser_clock),
    .d   (flush_request),
    .q   (flush_seen)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk (ser_clock),
    .d   (write_ack),
    .q   (ack_seen)
  );

  // WRITE-SIDE HANDSHAKE
  // Either side freezes on the other's reset and clears its pointer only once the other has frozen, so that a
  // synchronizer never samples a jump of more than one Gray bit. The read side resumes first, the write side
  // after it sees the read side running.
  assign core_reset = !core_reset_n;
  assign write_ready = !core_reset && !read_hold_seen && write_cleared && sent_gray_sync == 8'd0;
  assign write_clear = write_hold && read_hold_seen && hold_age == 3'd4;
  assign write_enable = !write_hold;
  assign serial_held = read_hold_seen;

  always_ff @(posedge core_clock) begin
    flush_request <= core_reset || (flush_request && !read_hold_seen);
    write_hold <= core_reset || read_hold_seen || (write_hold && !write_ready);
    write_cleared <= write_hold && (write_cleared || write_clear);
    write_ack <= write_hold && hold_age == 3'd4;
  end

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      hold_age <= 3'd4;
    end else if (!write_hold) begin
      hold_age <= 3'd0;
    end else if (hold_age != 3'd4) begin
      hold_age <= hold_age + 3'd1;
    end
  end

  // WRITE POINTER
  assign write_count_inc = write_count + 8'd1;

  always_ff @(posedge core_clock) begin
    if (write_clear) begin
      write_count <= 8'd0;
      write_gray <= 8'd0;
    end else if (emit && !write_hold) begin
      write_count <= write_count_inc;
      write_gray <= write_count_inc ^ (write_count_inc >> 1);
    end
  end

  // ROOM
  // The synchronized sent position is converted to binary in a cycle of its own, which keeps the Gray decode
  // out of the subtraction. The room limit allows for the extra cycle.
  always_ff @(posedge core_clock) begin
    for (int i = 0; i < 8; i++) begin
      sent_count_sync[i] <= ^(sent_gray_sync >> i);
    end
  end

  assign used = write_count - sent_count_sync;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      room <= 1'b0;
    end else begin
      room <= write_hold || used <= 8'(ROOM_LIMIT);
    end
  end

  // DROPPED WORDS
  // Words still in the FIFO when the serial side froze are counted once, three cycles into the hold, when the sent
  // count has settled. Words forwarded during the hold are counted as they come.
  assign residual_event = write_hold && !core_reset && hold_age == 3'd3;

  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      dropped <= 8'd0;
    end else if (residual_event) begin
      dropped <= used + {7'd0, emit};
    end else begin
      dropped <= {7'd0, emit && write_hold};
    end
  end

  // READ-SIDE HANDSHAKE
  assign ser_reset = !ser_reset_n;
  assign read_ready = !ser_reset && !flush_seen && read_cleared && write_gray_sync == 8'd0;
  assign read_hold_next = ser_reset || flush_seen || (read_hold && !read_ready);
  assign read_clear = read_hold && ack_seen && !grant && !sent;

  always_ff @(posedge ser_clock) begin
    read_hold <= read_hold_next;
    read_cleared <= read_hold && (read_cleared || read_clear);
  end

  // SLOT COUNTER
  // This copy runs with the lanes' own counters, so that no grant falls in a lane marker slot.
  always_ff @(posedge ser_clock) begin
    if (ser_reset) begin
      slot <= 5'd0;
    end else begin
      slot <= slot + 5'd1;
    end
  end

  // READ GRANT
  // The availability of the next entry is found a cycle ahead, so that the grant is a register.
  assign available_one = write_gray_sync != read_gray;
  assign available_two = available_one && write_gray_sync != read_gray_inc;

  always_ff @(posedge ser_clock) begin
    if (ser_reset) begin
      grant <= 1'b0;
      sent <= 1'b0;
    end else begin
      grant <= !read_hold_next && slot != 5'd31 && (grant ? available_two : available_one);
      sent <= grant;
    end
  end

  // READ POINTER
  assign read_count_inc = read_count + 8'd1;
  assign read_count_inc2 = read_count + 8'd2;

  always_ff @(posedge ser_clock) begin
    if (read_clear) begin
      read_count <= 8'd0;
      read_gray <= 8'd0;
      read_gray_inc <= 8'd1;
    end else if (grant) begin
      read_count <= read_count_inc;
      read_gray <= read_gray_inc;
      read_gray_inc <= read_count_inc2 ^ (read_count_inc2 >> 1);
    end
  end

  // SENT COUNT
  // The write side frees an entry only when its block has reached the lane output registers, so that a serial
  // reset loses no word without a count.
  assign sent_count_inc = sent_count + 8'd1;

  always_ff @(posedge ser_clock) begin
    if (read_clear) begin
      sent_count <= 8'd0;
      sent_gray <= 8'd0;
    end else if (sent && !ser_reset) begin
      sent_count <= sent_count_inc;
      sent_gray <= sent_count_inc ^ (sent_count_inc >> 1);
    end
  end

  // ASSERTIONS
  assert property (@(posedge core_clock) disable iff (core_reset)
    $past(write_clear) || $onehot0(write_gray ^ $past(write_gray)));

  assert property (@(posedge ser_clock) disable iff (ser_reset)
    $past(read_clear) || $onehot0(sent_gray ^ $past(sent_gray)));

  assert property (@(posedge core_clock) disable iff (core_reset)
    !(emit && write_enable) || used < 8'd128);

  assert property (@(posedge ser_clock) disable iff (ser_reset)
    !grant || (!read_hold && slot != 5'd0));

endmodule
