// Partition registers, counters and status in clk_core, with the configuration transfer into clk_slc.
module slice_config (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_stop,
  input  logic        core_flush,
  input  logic        core_peer_ok,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_rsel,
  output logic [31:0] sts_rdata,
  output logic        sts_lock,
  output logic        sts_busy,
  output logic        sts_error,
  input  logic        clk_slc,
  input  logic        slc_rst_n,
  input  logic        slc_stop,
  input  logic        slc_flush,
  input  logic        frame_lock,        // clk_slc levels
  input  logic [18:0] wire_lock,
  input  logic [18:0] prbs_failed,
  input  logic [18:0] prbs_live_error,
  input  logic        crc_error,         // clk_slc events
  input  logic        sequence_error,
  input  logic        lock_loss,
  input  logic        overflow,
  output logic [4:0]  slice_map,         // clk_slc configuration
  output logic        prbs_live,
  output logic        configured,
  output logic        training,
  output logic        prbs_restart,
  output logic        map_change
);

  localparam logic [3:0] CONTROL = 4'h0;
  localparam logic [3:0] MAP = 4'h1;
  localparam logic [3:0] STATUS = 4'h2;
  localparam logic [3:0] FAILED = 4'h3;
  localparam logic [3:0] CRC_ERRORS = 4'h4;
  localparam logic [3:0] SEQUENCE_ERRORS = 4'h5;
  localparam logic [3:0] LOCK_LOSSES = 4'h6;
  localparam logic [3:0] OVERFLOWS = 4'h7;
  localparam logic [3:0] PRBS_ERRORS = 4'h8;
  localparam logic [3:0] WIRE_LOCK = 4'h9;
  localparam logic [4:0] NO_MAP = 5'd31;

  logic        map_override;
  logic        live_enable;
  logic [4:0]  map_value;          // override value
  logic [4:0]  trained_map;
  logic [4:0]  map_in_use;
  logic [18:0] failed_wires;
  logic        training_done;
  logic        training_failed;
  logic        control_write;
  logic        map_write;
  logic        clear_counters;
  logic        override_next;
  logic        live_next;
  logic [4:0]  value_next;
  logic [4:0]  trained_next;
  logic [4:0]  map_next;
  logic        train_next;
  logic        clear_next;
  logic        request;
  logic [27:0] bundle;             // [4:0] map, [5] prbs_live, [6] train, [7] clear, [26:8] failed, [27] trained
  logic        send_pending;
  logic        train_pending;
  logic        clear_pending;
  logic        want;
  logic        transfer_open;
  logic        launch;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        result_toggle;
  logic [18:0] result_failed;
  logic        result_sync;
  logic        result_seen;
  logic        result_arrived;
  logic        empty_toggle;
  logic        empty_sync;
  logic        empty_seen;
  logic        empty_arrived;
  logic        restoring;          // after a core reset, until the slice side has answered
  logic        restored;
  logic        trained;            // the failed flags come from a training
  logic        evaluate;
  logic [4:0]  failed_index;
  logic [17:0] index_decoded;
  logic        single_failure;
  logic [4:0]  chosen_map;
  logic        chosen_failed;
  logic [18:0] prbs_errors;
  logic [18:0] prbs_errors_sync;
  logic [18:0] wire_lock_sync;
  logic [3:0]  events;             // CRC, sequence, lock loss, overflow
  logic        lock_event;
  logic        peer_ok_previous;
  logic [1:0]  lock_history;
  logic        reset_loss;
  logic [15:0] counter [4];

  // REGISTER WRITES
  assign control_write = cfg_valid && cfg_addr == CONTROL;
  assign map_write = cfg_valid && cfg_addr == MAP;
  assign clear_counters = control_write && cfg_wdata[3];

  assign override_next = control_write ? cfg_wdata[0] : map_override;
  assign live_next = control_write ? cfg_wdata[2] : live_enable;
  assign value_next = map_write ? cfg_wdata[4:0] : map_value;
  assign trained_next = evaluate ? chosen_map : trained_map;
  assign map_in_use = map_override ? map_value : trained_map;
  assign map_next = override_next ? value_next : trained_next;
  assign train_next = (train_pending && !restored) || (control_write && cfg_wdata[1]);
  assign clear_next = clear_pending || clear_counters;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      map_override <= 1'b0;
      live_enable <= 1'b0;
      map_value <= NO_MAP;
      trained_map <= NO_MAP;
      training_done <= 1'b0;
      training_failed <= 1'b0;
    end else begin
      map_override <= override_next;
      live_enable <= live_next;
      map_value <= value_next;
      trained_map <= trained_next;
      if (launch && train_next) begin
        training_done <= 1'b0;
        training_failed <= 1'b0;
      end else if (evaluate) begin
        training_done <= 1'b1;
        training_failed <= chosen_failed;
      end
    end
  end

  // MAP CHOICE
  // The failed data wires are encoded by OR and decoded again, which gives them back only
  // when exactly one has failed.
  always_comb begin
    failed_index = 5'd0;
    for (int b = 0; b < 5; b++) begin
      for (int w = 0; w < 18; w++) begin
        if (((w >> b) & 1) == 1) begin
          failed_index[b] = failed_index[b] | failed_wires[w];
        end
      end
    end
  end

  for (genvar w = 0; w < 18; w++) begin : g_decode
    assign index_decoded[w] = failed_index == 5'(w);
  end

  assign single_failure = failed_wires[17:0] == index_decoded;
  assign chosen_map = single_failure && !failed_wires[18] ? failed_index : NO_MAP;
  assign chosen_failed = |failed_wires[17:0] && chosen_map == NO_MAP;

  // TRAINING RESULTS
  sync_2ff #(
    .WIDTH (1)
  ) u_result_sync (
    .clk (clk_core),
    .d   (result_toggle),
    .q   (result_sync)
  );

  sync_2ff #(
    .WIDTH (1)
  ) u_empty_sync (
    .clk (clk_core),
    .d   (empty_toggle),
    .q   (empty_sync)
  );

  assign result_arrived = !core_stop && result_sync != result_seen;
  assign empty_arrived = !core_stop && empty_sync != empty_seen;

  always_ff @(posedge clk_core) begin
    result_seen <= result_sync;
    empty_seen <= empty_sync;
  end

  // After a core reset the slice side answers with the result that it holds, which is taken in place of a
  // training, or says that it holds none, and training follows.
  assign restored = restoring && result_arrived;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      failed_wires <= '0;
      evaluate <= 1'b0;
      restoring <= 1'b1;
      trained <= 1'b0;
    end else begin
      evaluate <= result_arrived;
      if (result_arrived) begin
        failed_wires <= result_failed;
        trained <= 1'b1;
      end
      if (result_arrived || empty_arrived) begin
        restoring <= 1'b0;
      end
    end
  end

  // CONFIGURATION TRANSFER
  // Every write, every training result and every return of the slice side from reset sends
  // the latest values. A core reset leaves a train and a clear command pending, and nothing is
  // sent until the slice side has answered it.
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (clk_core),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign want = send_pending || cfg_valid || evaluate || !core_peer_ok;
  assign transfer_open = request != acknowledge_sync;
  assign launch = want && !transfer_open && !core_stop && !restoring;

  always_ff @(posedge clk_core) begin
    if (core_flush) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= !request;
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch) begin
      bundle <= {trained, failed_wires, clear_next, train_next, live_next, map_next};
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      send_pending <= 1'b1;
      train_pending <= 1'b1;
      clear_pending <= 1'b1;
      sts_busy <= 1'b1;
    end else begin
      send_pending <= want && !launch;
      train_pending <= train_next && !launch;
      clear_pending <= clear_next && !launch;
      sts_busy <= (want && !launch) || (request ^ launch) != acknowledge_sync;
    end
  end

  config_receive u_receive (
    .clk             (clk_slc),
    .rst_n           (slc_rst_n),
    .stop            (slc_stop),
    .flush           (slc_flush),
    .request         (request),
    .bundle          (bundle),
    .prbs_failed     (prbs_failed),
    .prbs_live_error (prbs_live_error),
    .acknowledge     (acknowledge),
    .result_toggle   (result_toggle),
    .result_failed   (result_failed),
    .empty_toggle    (empty_toggle),
    .prbs_errors     (prbs_errors),
    .map             (slice_map),
    .prbs_live       (prbs_live),
    .configured      (configured),
    .training        (training),
    .prbs_restart    (prbs_restart),
    .map_change      (map_change)
  );

  // ERROR COUNTERS
  event_crossing u_crc_event (
    .clk_source   (clk_slc),
    .source_flush (slc_flush),
    .event_in     (crc_error),
    .clk_dest     (clk_core),
    .dest_enable  (!core_stop),
    .event_out    (events[0])
  );

  event_crossing u_sequence_event (
    .clk_source   (clk_slc),
    .source_flush (slc_flush),
    .event_in     (sequence_error),
    .clk_dest     (clk_core),
    .dest_enable  (!core_stop),
    .event_out    (events[1])
  );

  event_crossing u_lock_event (
    .clk_source   (clk_slc),
    .source_flush (slc_flush),
    .event_in     (lock_loss),
    .clk_dest     (clk_core),
    .dest_enable  (!core_stop),
    .event_out    (lock_event)
  );

  event_crossing u_overflow_event (
    .clk_source   (clk_slc),
    .source_flush (slc_flush),
    .event_in     (overflow),
    .clk_dest     (clk_core),
    .dest_enable  (!core_stop),
    .event_out    (events[3])
  );

  // A slice reset ends the frame lock with no event from the slice side, so the loss is counted here.
  // The lock level may be seen to fall up to two cycles before the reset level, hence the history.
  always_ff @(posedge clk_core) begin
    peer_ok_previous <= core_peer_ok;
    lock_history <= {lock_history[0], sts_lock};
  end

  assign reset_loss = peer_ok_previous && !core_peer_ok && (sts_lock || |lock_history);
  assign events[2] = lock_event || reset_loss;

  for (genvar i = 0; i < 4; i++) begin : g_counter
    always_ff @(posedge clk_core) begin
      if (!core_rst_n || clear_counters) begin
        counter[i] <= 16'd0;
      end else if (events[i] && !(&counter[i])) begin
        counter[i] <= counter[i] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      sts_error <= 1'b0;
    end else begin
      sts_error <= |events;
    end
  end

  // LEVEL STATUS
  sync_2ff #(
    .WIDTH (1)
  ) u_lock_sync (
    .clk (clk_core),
    .d   (frame_lock),
    .q   (sts_lock)
  );

  sync_2ff #(
    .WIDTH (19)
  ) u_wire_lock_sync (
    .clk (clk_core),
    .d   (wire_lock),
    .q   (wire_lock_sync)
  );

  sync_2ff #(
    .WIDTH (19)
  ) u_prbs_sync (
    .clk (clk_core),
    .d   (prbs_errors),
    .q   (prbs_errors_sync)
  );

  // STATUS READ
  always_ff @(posedge clk_core) begin
    case (cfg_rsel)
      CONTROL:         sts_rdata <= {29'd0, live_enable, 1'b0, map_override};
      MAP:             sts_rdata <= {27'd0, map_in_use};
      STATUS:          sts_rdata <= {27'd0, sts_busy, !core_peer_ok, training_failed, training_done, sts_lock};
      FAILED:          sts_rdata <= {13'd0, failed_wires};
      CRC_ERRORS:      sts_rdata <= {16'd0, counter[0]};
      SEQUENCE_ERRORS: sts_rdata <= {16'd0, counter[1]};
      LOCK_LOSSES:     sts_rdata <= {16'd0, counter[2]};
      OVERFLOWS:       sts_rdata <= {16'd0, counter[3]};
      PRBS_ERRORS:     sts_rdata <= {13'd0, prbs_errors_sync};
      WIRE_LOCK:       sts_rdata <= {13'd0, wire_lock_sync};
      default:         sts_rdata <= 32'd0;
    endcase
  end

  // ASSERTIONS
  bundle_stable : assert property (@(posedge clk_core) disable iff (core_stop)
    !(transfer_open && $past(transfer_open)) || $stable(bundle));

endmodule
