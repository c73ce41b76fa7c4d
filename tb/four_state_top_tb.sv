`timescale 1ns/1ps
module four_state_top_tb;

  localparam realtime CORE_PERIOD = 0.888;
  localparam realtime SERIAL_PERIOD = 0.833;
  localparam realtime RESET_LENGTH = 10.0;     // shortest reset of the interface note
  localparam int STREAM_WORDS = 16384;
  localparam int RESETS = 6;                   // core, slices 0 to 3, serial

  // CLOCKS AND RESETS
  logic       clk_core = 1'b0;
  logic [3:0] clk_slc = 4'd0;
  logic       clk_ser = 1'b0;
  logic [RESETS-1:0] reset_n = '1;
  realtime    slice_period [4];
  realtime    reset_at [RESETS];
  int         edges_after [RESETS];

  // DESIGN
  logic [3:0][151:0] slc_data;
  wire  [7:0][63:0]  ln_data;
  wire  [7:0][1:0]   ln_hdr;
  wire  [31:0]       st_data;
  wire  [3:0]        st_lock;
  wire               st_aligned;
  wire               st_error;
  wire  [19:0]       scan_out;

  pisgah_bow dut (
    .clk_core   (clk_core),
    .rst_core_n (reset_n[0]),
    .clk_slc0   (clk_slc[0]),
    .clk_slc1   (clk_slc[1]),
    .clk_slc2   (clk_slc[2]),
    .clk_slc3   (clk_slc[3]),
    .rst_slc0_n (reset_n[1]),
    .rst_slc1_n (reset_n[2]),
    .rst_slc2_n (reset_n[3]),
    .rst_slc3_n (reset_n[4]),
    .slc0_data  (slc_data[0]),
    .slc1_data  (slc_data[1]),
    .slc2_data  (slc_data[2]),
    .slc3_data  (slc_data[3]),
    .clk_ser    (clk_ser),
    .rst_ser_n  (reset_n[5]),
    .ln0_data   (ln_data[0]),
    .ln1_data   (ln_data[1]),
    .ln2_data   (ln_data[2]),
    .ln3_data   (ln_data[3]),
    .ln4_data   (ln_data[4]),
    .ln5_data   (ln_data[5]),
    .ln6_data   (ln_data[6]),
    .ln7_data   (ln_data[7]),
    .ln0_hdr    (ln_hdr[0]),
    .ln1_hdr    (ln_hdr[1]),
    .ln2_hdr    (ln_hdr[2]),
    .ln3_hdr    (ln_hdr[3]),
    .ln4_hdr    (ln_hdr[4]),
    .ln5_hdr    (ln_hdr[5]),
    .ln6_hdr    (ln_hdr[6]),
    .ln7_hdr    (ln_hdr[7]),
    .st_data    (st_data),
    .st_lock    (st_lock),
    .st_aligned (st_aligned),
    .st_error   (st_error),
    .clk_test   (1'b0),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
    .scan_out   (scan_out)
  );

  // CONTROL OUTPUTS
  // The lane payloads carry data and scan_out the ends of the chains, so neither is checked. st_data shows
  // STATUS, which STATUS_SELECT selects after reset.
  localparam int OUTPUTS = 12;
  string  output_name [OUTPUTS] = '{"ln0_hdr", "ln1_hdr", "ln2_hdr", "ln3_hdr", "ln4_hdr", "ln5_hdr", "ln6_hdr",
                                    "ln7_hdr", "st_data", "st_lock", "st_aligned", "st_error"};
  logic [31:0] output_value [OUTPUTS];
  longint unknown_count [OUTPUTS];
  longint first_unknown [OUTPUTS];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) output_value[lane] = {30'd0, ln_hdr[lane]};
    output_value[8] = st_data;
    output_value[9] = {28'd0, st_lock};
    output_value[10] = {31'd0, st_aligned};
    output_value[11] = {31'd0, st_error};
  end

  // FAR ENDS
  // Each far end's reset is released with its slice's, so its PRBS training and frames follow the model's stream.
  logic [151:0] stream [4][STREAM_WORDS];
  int stream_words;
  int slice_word [4] = '{0, 0, 0, 0};
  bit [3:0] stream_running = 4'd0;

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
    if (!$value$plusargs("set=%s", set_name)) set_name = "workload";
    stream_words = first_figure({"tests/cases/top/", set_name, ".info.hex"});
    if (stream_words < 1 || stream_words > STREAM_WORDS) begin
      $display("FOUR STATE FAIL: no stream length in tests/cases/top/%s.info.hex", set_name);
      $finish;
    end
    for (int slice = 0; slice < 4; slice++) begin
      logic [151:0] words [STREAM_WORDS];
      $readmemh($sformatf("tests/cases/top/%s.s%0d.stim.hex", set_name, slice), words, 0, stream_words - 1);
      for (int index = 0; index < stream_words; index++) stream[slice][index] = words[index];
      slc_data[slice] = words[0];
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_far_end
    always @(posedge clk_slc[slice]) begin
      if (stream_running[slice]) begin
        slc_data[slice] <= stream[slice][slice_word[slice]];
        if (slice_word[slice] < stream_words - 1) slice_word[slice] <= slice_word[slice] + 1;
      end
    end
  end

  // CLOCKS, RESETS AND CHECK
  int  seed = 1;
  int  cycles = 8000;
  int  checked = 0;
  int  serial_checked = 0;
  int  data_blocks = 0;
  int  aligned_at = -1;
  bit  checking = 1'b0;
  int  random_state;

  function automatic int draw(int limit);
    int value;
    value = $random(random_state);
    return (value < 0 ? -value : value) % limit;
  endfunction

  bit setup_done = 1'b0;
  realtime phase [6];

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    random_state = seed;
    repeat (8) void'($random(random_state));
    for (int slice = 0; slice < 4; slice++) slice_period[slice] = CORE_PERIOD * (1.0 + (draw(601) - 300) * 1.0e-6);
    for (int clock = 0; clock < 6; clock++) phase[clock] = draw(833) / 1000.0;

    // Seed 1 starts every reset together. Other seeds start each one at its own time in the first 9 ns, but
    // every reset still lasts exactly the shortest length.
    for (int index = 0; index < RESETS; index++) begin
      reset_at[index] = seed == 1 ? 1.0 : draw(9000) / 1000.0;
      edges_after[index] = 0;
    end
    for (int index = 0; index < OUTPUTS; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
    $display("seed %0d: resets core, slc0 to slc3, ser low at %0.3f %0.3f %0.3f %0.3f %0.3f %0.3f ns, each for %0.1f ns",
             seed, reset_at[0], reset_at[1], reset_at[2], reset_at[3], reset_at[4], reset_at[5], RESET_LENGTH);

    fork
      begin
        #(phase[0]);
        forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
      end
      begin
        #(phase[5]);
        forever #(SERIAL_PERIOD / 2) clk_ser = ~clk_ser;
      end
      begin
        #(100.0 + cycles * CORE_PERIOD * 2);
        $display("FOUR STATE FAIL: time-out before %0d checked cycles", cycles);
        $finish;
      end
    join_none
    setup_done = 1'b1;
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice_clock
    initial begin
      wait (setup_done);
      #(phase[1 + slice]);
      forever #(slice_period[slice] / 2) clk_slc[slice] = ~clk_slc[slice];
    end
  end

  for (genvar reset = 0; reset < RESETS; reset++) begin : g_reset
    initial begin
      wait (setup_done);
      #(reset_at[reset]) reset_n[reset] = 1'b0;
      #(RESET_LENGTH) reset_n[reset] = 1'b1;
    end
  end

  // A reset ends for its domain on the third rising edge of the domain's clock after the port rises.
  function automatic bit released(int index);
    return reset_n[index] && $realtime > reset_at[index] + RESET_LENGTH;
  endfunction

  always @(posedge clk_core) if (released(0)) edges_after[0]++;
  always @(posedge clk_ser) if (released(5)) edges_after[5]++;
  for (genvar slice = 0; slice < 4; slice++) begin : g_reset_end
    always @(posedge clk_slc[slice]) begin
      if (released(1 + slice)) begin
        edges_after[1 + slice]++;
        if (edges_after[1 + slice] == 3) stream_running[slice] = 1'b1;
      end
    end
  end

  function automatic bit all_released();
    for (int index = 0; index < RESETS; index++) if (edges_after[index] < 3) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void sample(int first, int last, int cycle);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(output_value[index])) begin
        if (first_unknown[index] < 0) first_unknown[index] = cycle;
        unknown_count[index]++;
      end
    end
  endfunction

  always @(negedge clk_ser) begin
    if (checking) begin
      sample(0, 7, serial_checked);
      for (int lane = 0; lane < 8; lane++) if (ln_hdr[lane] === 2'b01) data_blocks++;
      serial_checked++;
    end
  end

  always @(negedge clk_core) begin
    if (!checking && all_released()) checking = 1'b1;
    if (checking) begin
      sample(8, OUTPUTS - 1, checked);
      if (aligned_at < 0 && st_aligned === 1'b1) aligned_at = checked;
      checked++;
      if (checked == cycles) finish_run();
    end
  end

  task automatic finish_run();
    int failures;
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      int samples;
      samples = index < 8 ? serial_checked : checked;
      if (unknown_count[index] != 0) begin
        failures++;
        $display("%-10s unknown in %0d of %0d cycles, first %0d cycles after reset", output_name[index],
                 unknown_count[index], samples, first_unknown[index]);
      end else begin
        $display("%-10s known in all %0d cycles", output_name[index], samples);
      end
    end
    $display("aligned %0d core cycles after reset, %0d data blocks on the lanes", aligned_at, data_blocks);
    $display("FIGURE four_state_cycles %0d", checked);
    if (failures == 0) begin
      $display("FOUR STATE PASS");
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d control outputs unknown after reset", failures, OUTPUTS);
    end
    $finish;
  endtask

endmodule
