// Slice-side end of the configuration transfer with the training timer and its results.
module config_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        flush,
  input  logic        request,          // clk_core toggle
  input  logic [27:0] bundle,           // clk_core, held while the request is open
  input  logic [18:0] prbs_failed,
  input  logic [18:0] prbs_live_error,
  output logic        acknowledge,
  output logic        result_toggle,    // a training result, or the held one after a core reset
  output logic [18:0] result_failed,
  output logic        empty_toggle,     // no result is held after a core reset
  output logic [18:0] prbs_errors,
  output logic [4:0]  map,
  output logic        prbs_live,
  output logic        configured,
  output logic        training,
  output logic        prbs_restart,     // training starts in the next cycle
  output logic        map_change        // the map in use changed in the last cycle
);

  logic        request_sync;
  logic        taken;
  logic        take;
  logic        clear_command;
  logic [11:0] train_count;
  logic        finish;
  logic        held_valid;
  logic [18:0] held_failed;      // last training result, kept through a core reset
  logic [2:0]  stop_history;
  logic        answer;

  // HANDSHAKE
  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign take = !stop && request_sync != taken;

  // The acknowledge follows one cycle after the bundle is taken, so that the error flags
  // cleared by the bundle reach clk_core no later than the acknowledge.
  always_ff @(posedge clk) begin
    if (flush) begin
      taken <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (take) begin
        taken <= request_sync;
      end
      acknowledge <= taken;
    end
  end

  // BUNDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map <= 5'd31;
      prbs_live <= 1'b0;
      configured <= 1'b0;
      prbs_restart <= 1'b0;
      clear_command <= 1'b0;
      map_change <= 1'b0;
    end else if (take) begin
      map <= bundle[4:0];
      map_change <= bundle[4:0] != map;
      prbs_live <= bundle[5];
      configured <= 1'b1;
      prbs_restart <= bundle[6];
      clear_command <= bundle[7];
    end else begin
      prbs_restart <= 1'b0;
      clear_command <= 1'b0;
      map_change <= 1'b0;
    end
  end

  // TRAINING TIMER
  // A reset on either side abandons the training, and no result is sent.
  always_ff @(posedge clk) begin
    if (stop) begin
      training <= 1'b0;
      finish <= 1'b0;
    end else begin
      finish <= training && &train_count;
      if (prbs_restart) begin
        training <= 1'b1;
      end else if (training && &train_count) begin
        training <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prbs_restart) begin
      train_count <= 12'd0;
    end else if (training) begin
      train_count <= train_count + 12'd1;
    end
  end

  // HELD RESULT
  // A core reset alone clears the core side's copy of the result, so the slice side keeps one of its own, and
  // takes the core side's copy in the reload after its own reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (finish) begin
      held_valid <= 1'b1;
    end else if (take && !held_valid && bundle[27]) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      held_failed <= prbs_failed;
    end else if (take && !held_valid && bundle[27]) begin
      held_failed <= bundle[26:8];
    end
  end

  // RESULTS
  // The end of every stop is answered with the held result, or with the empty toggle when none is held. The
  // answer waits three cycles, so that the core side has seen this side out of reset before it arrives.
  always_ff @(posedge clk) begin
    stop_history <= {stop_history[1:0], stop};
  end

  assign answer = !stop && stop_history == 3'b100;

  always_ff @(posedge clk) begin
    if (flush) begin
      result_toggle <= 1'b0;
      result_failed <= '0;
      empty_toggle <= 1'b0;
    end else if (finish) begin
      result_toggle <= !result_toggle;
      result_failed <= prbs_failed;
    end else if (answer && held_valid) begin
      result_toggle <= !result_toggle;
      result_failed <= held_failed;
    end else if (answer) begin
      empty_toggle <= !empty_toggle;
    end
  end

  // LIVE CHECK FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || clear_command) begin
      prbs_errors <= '0;
    end else begin
      prbs_errors <= prbs_errors | prbs_live_error;
    end
  end

endmodule
