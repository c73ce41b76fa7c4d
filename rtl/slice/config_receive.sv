// Slice-side end of the configuration transfer with the training timer and its results.
module config_receive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stop,
  input  logic        flush,
  input  logic        request,          // clk_core toggle
  input  logic [7:0]  bundle,           // clk_core, held while the request is open
  input  logic [18:0] prbs_failed,
  input  logic [18:0] prbs_live_error,
  output logic        acknowledge,
  output logic        result_toggle,
  output logic [18:0] result_failed,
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

  // RESULTS
  always_ff @(posedge clk) begin
    if (flush) begin
      result_toggle <= 1'b0;
      result_failed <= '0;
    end else if (finish) begin
      result_toggle <= !result_toggle;
      result_failed <= prbs_failed;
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
