`timescale 1ns/1ps
module four_state_slice_tb;

  localparam realtime CORE_PERIOD = 0.888;
  localparam realtime RESET_LENGTH = 10.0;     // shortest reset of the interface note
  localparam int STREAM_WORDS = 16384;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic clk_slc = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_slc_n = 1'b1;
  realtime slice_period;
  realtime core_reset_at;
  realtime slice_reset_at;

  // DESIGN
  logic [151:0] sl_data;
  wire  [127:0] eb_data;
  wire          eb_valid;
  wire          eb_marker;
  logic [3:0]   cfg_rsel = 4'd0;
  wire  [31:0]  sts_rdata;
  wire          sts_lock;
  wire          sts_busy;
  wire          sts_error;
  wire  [3:0]   scan_out;

  bow_slice dut (
    .clk_slc    (clk_slc),
    .rst_slc_n  (rst_slc_n),
    .sl_data    (sl_data),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .eb_data    (eb_data),
    .eb_valid   (eb_valid),
    .eb_marker  (eb_marker),
    .cfg_valid  (1'b0),
    .cfg_addr   (4'd0),
    .cfg_wdata  (32'd0),
    .cfg_rsel   (cfg_rsel),
    .sts_rdata  (sts_rdata),
    .sts_lock   (sts_lock),
    .sts_busy   (sts_busy),
    .sts_error  (sts_error),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // eb_data is the forwarded word and scan_out the end of a chain, so neither is checked.
  localparam int OUTPUTS = 6;
  string  output_name [OUTPUTS] = '{"eb_valid", "eb_marker", "sts_rdata", "sts_lock", "sts_busy", "sts_error"};
  logic [31:0] output_value [OUTPUTS];
  longint unknown_count [OUTPUTS];
  longint first_unknown [OUTPUTS];

  always_comb begin
    output_value[0] = {31'd0, eb_valid};
    output_value[1] = {31'd0, eb_marker};
    output_value[2] = sts_rdata;
    output_value[3] = {31'd0, sts_lock};
    output_value[4] = {31'd0, sts_busy};
    output_value[5] = {31'd0, sts_error};
  end

  // FAR END
  // The far end's reset is released with ours, so its PRBS training and frames follow the model's stream.
  logic [151:0] stream [STREAM_WORDS];
  int stream_words;
  int slice_word = 0;
  bit stream_running = 1'b0;

  // The first figure of a set's info file is the length of each stream.
  function automatic int first_figure(string file_name);
    int file;
    string line;
    int value;
    file = $fopen(file_name, "r");
    if (file == 0) return -1;
    while ($fgets(line, file)) begin
      if (line.len() > 1 && line.substr(0, 1) != "//" && $sscanf(line, "%h", value) == 1) begin
        $fclose(file);
        return value;
      end
    end
    $fclose(file);
    return -1;
  endfunction

  initial begin
    string set_name;
    if (!$value$plusargs("set=%s", set_name)) set_name = "basic";
    stream_words = first_figure({"tests/cases/slice/", set_name, ".info.hex"});
    if (stream_words < 1 || stream_words > STREAM_WORDS) begin
      $display("FOUR STATE FAIL: no stream length in tests/cases/slice/%s.info.hex", set_name);
      $finish;
    end
    $readmemh({"tests/cases/slice/", set_name, ".stim.hex"}, stream, 0, stream_words - 1);
    sl_data = stream[0];
  end

  always @(posedge clk_slc) begin
    if (stream_running) begin
      sl_data <= stream[slice_word];
      if (slice_word < stream_words - 1) slice_word <= slice_word + 1;
    end
  end

  // STIMULUS AND CHECK
  int  seed = 1;
  int  cycles = 6000;
  int  checked = 0;
  int  valid_words = 0;
  int  core_edges_after = 0;
  int  slice_edges_after = 0;
  bit  checking = 1'b0;

  int random_state;

  function automatic int draw(int limit);
    int value;
    value = $random(random_state);
    return (value < 0 ? -value : value) % limit;
  endfunction

  initial begin
    realtime core_phase;
    realtime slice_phase;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = seed;
    repeat (8) void'($random(random_state));
    slice_period = CORE_PERIOD * (1.0 + (draw(601) - 300) * 1.0e-6);
    core_phase = draw(888) / 1000.0;
    slice_phase = draw(888) / 1000.0;

    // Seed 1 starts both resets together. Other seeds start each one at its own time in the first 9 ns, with
    // the clocks at a random phase, but every reset still lasts exactly the shortest length.
    if (seed == 1) begin
      core_reset_at = 1.0;
      slice_reset_at = 1.0;
    end else begin
      core_reset_at = draw(9000) / 1000.0;
      slice_reset_at = draw(9000) / 1000.0;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
    $display("seed %0d: clk_slc %0.6f ns, rst_core_n low at %0.3f ns, rst_slc_n low at %0.3f ns, each for %0.1f ns",
             seed, slice_period, core_reset_at, slice_reset_at, RESET_LENGTH);

    fork
      begin
        #(core_phase);
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      end
      begin
        #(slice_phase);
        forever #(slice_period / 2) clk_slc = ~clk_slc;
      end
      begin
        #(core_reset_at) rst_core_n = 1'b0;
        #(RESET_LENGTH) rst_core_n = 1'b1;
      end
      begin
        #(slice_reset_at) rst_slc_n = 1'b0;
        #(RESET_LENGTH) rst_slc_n = 1'b1;
      end
      begin
        #(100.0 + cycles * CORE_PERIOD * 2);
        $display("FOUR STATE FAIL: time-out before %0d checked cycles", cycles);
        $finish;
      end
    join_none
  end

  // A reset ends for its domain on the third rising edge of the domain's clock after the port rises.
  always @(posedge clk_core) if (rst_core_n && $realtime > core_reset_at + RESET_LENGTH) core_edges_after++;
  always @(posedge clk_slc) begin
    if (rst_slc_n && $realtime > slice_reset_at + RESET_LENGTH) begin
      slice_edges_after++;
      if (slice_edges_after == 3) stream_running = 1'b1;
    end
  end

  // Every register address in turn on cfg_rsel, each held four cycles, so that sts_rdata shows them all.
  always @(posedge clk_core) begin
    if (checking && checked % 4 == 3) cfg_rsel <= cfg_rsel + 4'd1;
  end

  always @(negedge clk_core) begin
    if (!checking && core_edges_after >= 3 && slice_edges_after >= 3) checking = 1'b1;
    if (checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(output_value[index])) begin
          if (first_unknown[index] < 0) first_unknown[index] = checked;
          unknown_count[index]++;
        end
      end
      if (eb_valid === 1'b1) valid_words++;
      checked++;
      if (checked == cycles) finish_run();
    end
  end

  task automatic finish_run();
    int failures;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] != 0) begin
        failures++;
        $display("%-9s unknown in %0d of %0d cycles, first %0d cycles after reset", output_name[index],
                 unknown_count[index], checked, first_unknown[index]);
      end else begin
        $display("%-9s known in all %0d cycles", output_name[index], checked);
      end
    end
    $display("words forwarded after reset: %0d", valid_words);
    $display("FIGURE four_state_cycles %0d", checked);
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  endtask

endmodule
