module bow_slice_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // REGISTER MAP
  localparam logic [3:0] RegControl = 4'h0;
  localparam logic [3:0] RegMap = 4'h1;
  localparam logic [3:0] RegStatus = 4'h2;
  localparam logic [3:0] RegFailed = 4'h3;
  localparam logic [3:0] RegCrcErrors = 4'h4;
  localparam logic [3:0] RegSequenceErrors = 4'h5;
  localparam logic [3:0] RegLockLosses = 4'h6;
  localparam logic [3:0] RegOverflows = 4'h7;
  localparam logic [3:0] RegPrbsErrors = 4'h8;
  localparam logic [3:0] RegWireLock = 4'h9;

  localparam logic [31:0] MapOverride = 32'h1;
  localparam logic [31:0] Train = 32'h2;
  localparam logic [31:0] PrbsLive = 32'h4;
  localparam logic [31:0] ClearCounters = 32'h8;

  localparam int StatusLock = 0;
  localparam int StatusDone = 1;
  localparam int StatusTrainingFailed = 2;
  localparam int StatusSliceReset = 3;
  localparam int StatusBusy = 4;

  localparam int NoMap = 31;
  localparam logic [18:0] AllWires = '1;

  // BENCH LIMITS
  localparam int MaxForwarded = 131072;
  localparam int MaxFrames = MaxForwarded / 64;
  localparam int TrainingCycles = 4096;
  localparam int MaxLatency = 40;          // core cycles from pins to eb_ port at any fill
  localparam int SliceFlushEdges = 6;      // read side sees a slice reset through a flush synchronizer
  // A transfer takes 6 to 8 core cycles, counted from the edge that samples the write or from the rise of
  // sts_busy, so the first edge that sees sts_busy low is the 7th to the 10th after the write's edge.
  localparam int BusyMinEdges = 7;
  localparam int BusyMaxEdges = 9;         // the last edge after the write that may still see sts_busy high
  localparam int ReloadMaxEdges = 40;      // slice reset release to the end of the reload

  localparam int FaultNone = 0;
  localparam int FaultStuck0 = 1;
  localparam int FaultStuck1 = 2;
  localparam int FaultNoisy = 3;
  localparam int FaultBurst = 4;

  localparam int SkipVectors = 0;
  localparam int SkipEveryGap = 1;
  localparam int SkipOtherGap = 2;
  localparam int SkipSparse = 3;
  localparam int SkipNone = 4;

  localparam logic [127:0] MarkerData = {16{8'hE4}};

  // DUT
  logic         clk_slc;
  logic         rst_slc_n;
  logic [151:0] sl_data;
  logic         clk_core;
  logic         rst_core_n;
  logic [127:0] eb_data;
  logic         eb_valid;
  logic         eb_marker;
  logic         cfg_valid;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rsel;
  logic [31:0]  sts_rdata;
  logic         sts_lock;
  logic         sts_busy;
  logic         sts_error;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  bow_slice dut (
    .clk_slc    (clk_slc),
    .rst_slc_n  (rst_slc_n),
    .sl_data    (sl_data),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .eb_data    (eb_data),
    .eb_valid   (eb_valid),
    .eb_marker  (eb_marker),
    .cfg_valid  (cfg_valid),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rsel   (cfg_rsel),
    .sts_rdata  (sts_rdata),
    .sts_lock   (sts_lock),
    .sts_busy   (sts_busy),
    .sts_error  (sts_error),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  longint core_edges;

  slice_far_end u_far_end (
    .clk        (clk_slc),
    .core_edges (core_edges),
    .sl_data    (sl_data)
  );

  // RUN SETTINGS
  string  test_name;
  string  set_name;
  int     seed;
  int     slc_ppm;
  real    period_ns;
  longint core_period_ps;
  real    slc_period_ps;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic longint now_ps();
    return longint'($time);
  endfunction

  // FAILURE
  // A run ends at its first failure, or with +keep_going at its tenth, to show what else fails.
  bit failed;
  int failures;
  bit keep_going;

  function automatic void fail(input string reason);
    failed = 1;
    failures++;
    if (failures <= 10) begin
      $display("BENCH FAIL %s (at %0d ps, test %s)", reason, now_ps(), test_name);
    end
    if (!keep_going || failures == 10) begin
      $finish;
    end
  endfunction

  // CLOCKS
  longint slc_next_rise_ps;
  longint slc_last_rise_ps;

  // Each clock process reads its own start values from the options, so that a random start state of the
  // bench's variables cannot give it a wrong first period.
  initial begin
    real period;
    longint period_ps;
    clk_core = 0;
    core_edges = 0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.888;
    end
    period_ps = longint'(period * 1000.0);
    forever begin
      #(period_ps / 2);
      core_edges++;
      clk_core = 1;
      #(period_ps - period_ps / 2);
      clk_core = 0;
    end
  end

  // The slice clock keeps its ideal edge times in real picoseconds, so an offset of a few ppm is exact on
  // average although each edge is rounded to the time precision.
  initial begin
    real period;
    int ppm;
    int phase;
    real next_edge_ps;
    clk_slc = 0;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.888;
    end
    if (!$value$plusargs("ppm=%d", ppm)) begin
      ppm = 0;
    end
    if (!$value$plusargs("phase_ps=%d", phase)) begin
      phase = 137;
    end
    next_edge_ps = real'(phase) + period * 1000.0 / (1.0 + real'(ppm) * 1.0e-6) / 2.0;
    slc_last_rise_ps = -1000;
    slc_next_rise_ps = longint'(next_edge_ps);
    #(longint'(next_edge_ps));
    clk_slc = 1;
    slc_last_rise_ps = longint'($time);
    forever begin
      next_edge_ps += slc_period_ps / 2.0;
      slc_next_rise_ps = clk_slc ? longint'(next_edge_ps + slc_period_ps / 2.0) : longint'(next_edge_ps);
      #(longint'(next_edge_ps) - longint'($time));
      clk_slc = ~clk_slc;
      if (clk_slc) begin
        slc_last_rise_ps = longint'($time);
      end
    end
  end

  // A reset port that rose in the time step of a rising edge would leave the edge count to the scheduler, so the
  // bench moves its releases off both clocks' rising edges.
  function automatic bit near_rising_edge();
    longint core_phase;
    core_phase = ((now_ps() - core_period_ps / 2) % core_period_ps + core_period_ps) % core_period_ps;
    return core_phase <= 2 || core_phase >= core_period_ps - 2 || slc_next_rise_ps - now_ps() <= 2
           || now_ps() - slc_last_rise_ps <= 2;
  endfunction

  task automatic step_off_edges();
    while (near_rising_edge()) begin
      #(3);
    end
  endtask

  function automatic void set_slice_ppm(input int ppm);
    slc_ppm = ppm;
    slc_period_ps = real'(core_period_ps) / (1.0 + real'(ppm) * 1.0e-6);
  endfunction

  // FORWARDED VECTORS
  logic [131:0] forwarded [MaxForwarded];  // {3'b0, marker, data}
  int           forwarded_count;
  int           frame_count;
  bit           frame_is_data [MaxFrames];
  bit           frame_crc_error [MaxFrames];
  bit           frame_sequence_error [MaxFrames];
  int           frame_previous_data [MaxFrames];   // frames back to the previous data frame

  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [127:0] word);
    logic [15:0] value;
    value = crc;
    for (int b = 127; b >= 0; b--) begin
      if (value[15] ^ word[b]) begin
        value = {value[14:0], 1'b0} ^ 16'h1021;
      end else begin
        value = {value[14:0], 1'b0};
      end
    end
    return value;
  endfunction

  // Figures of the set, in the order of the vector files' description.
  localparam int InfoStimWords = 0;
  localparam int InfoForwardedWords = 1;
  localparam int InfoTrainingWords = 2;
  localparam int InfoFrames = 3;
  localparam int InfoCrcErrors = 6;
  localparam int InfoSequenceErrors = 7;
  localparam int InfoLockLosses = 8;
  localparam int InfoMap = 9;
  localparam int InfoFailed = 10;
  localparam int InfoTrainingFailed = 11;
  localparam int InfoFirstErrorFrame = 14;
  localparam int InfoLostMarkerFrame = 15;
  localparam int InfoWireLock = 18;
  localparam int SpareErrorFrame = 48;     // the errors set's spare-wire errors, which the set's figures leave out
  logic [31:0] info [19];

  task automatic load_forwarded(input string file_name);
    forwarded_count = info[InfoForwardedWords];
    if (forwarded_count <= 0 || forwarded_count > MaxForwarded || forwarded_count % 64 != 0
        || forwarded_count / 64 != info[InfoFrames]) begin
      fail($sformatf("%s: %0d words are not whole frames that fit the bench", file_name, forwarded_count));
      return;
    end
    for (int i = 0; i < forwarded_count; i++) begin
      forwarded[i] = '1;
    end
    $readmemh(file_name, forwarded, 0, forwarded_count - 1);
    frame_count = forwarded_count / 64;
    build_frame_table(file_name);
  endtask

  // The frame length as a variable, so that the simulator keeps the loops over a frame's words rolled at each of
  // the many inlined calls of the frame table instead of copying their bodies 64 times.
  int frame_words = 64;

  task automatic build_frame_table(input string file_name);
    logic [15:0] payload_crc [MaxFrames];
    logic [15:0] crc;
    int previous;
    for (int f = 0; f < frame_count; f++) begin
      for (int k = 0; k < frame_words; k++) begin
        if (forwarded[64 * f + k][131:129] != 0 || (k == 0) != forwarded[64 * f + k][128]) begin
          fail($sformatf("%s: line %0d has the wrong marker flag", file_name, 64 * f + k));
          return;
        end
      end
      if (forwarded[64 * f][127:0] != MarkerData) begin
        fail($sformatf("%s: marker of frame %0d is not the marker pattern", file_name, f));
        return;
      end
      frame_is_data[f] = forwarded[64 * f + 1][0] == 1'b0;
      crc = 16'hFFFF;
      for (int k = 2; k < frame_words; k++) begin
        crc = crc16_word(crc, forwarded[64 * f + k][127:0]);
      end
      payload_crc[f] = crc;
    end
    for (int f = 0; f < frame_count; f++) begin
      previous = 0;
      for (int back = 1; back <= frame_count; back++) begin
        if (frame_is_data[(f - back + frame_count) % frame_count]) begin
          previous = back;
          break;
        end
      end
      frame_previous_data[f] = previous;
      frame_crc_error[f] = 0;
      frame_sequence_error[f] = 0;
      if (frame_is_data[f] && previous > 0) begin
        frame_crc_error[f] = forwarded[64 * f + 1][31:16] != payload_crc[(f - previous + frame_count) % frame_count];
        frame_sequence_error[f] = forwarded[64 * f + 1][15:8]
                                  != 8'(forwarded[64 * ((f - previous + frame_count) % frame_count) + 1][15:8] + 1);
      end
    end
  endtask

  // Reads a vector set into the far end and the scoreboard's tables.
  task automatic load_set(input string name);
    string stim_file;
    string problem;
    for (int i = 0; i < 19; i++) begin
      info[i] = '0;
    end
    $readmemh({"tests/cases/slice/", name, ".info.hex"}, info);
    load_forwarded({"tests/cases/slice/", name, ".fwd.hex"});
    stim_file = {"tests/cases/slice/", name, ".stim.hex"};
    u_far_end.load(stim_file, info[InfoStimWords], forwarded_count, problem);
    if (problem == "" && u_far_end.first_marker != info[InfoTrainingWords]) begin
      problem = $sformatf("%s: first marker at line %0d", stim_file, u_far_end.first_marker);
    end
    if (problem != "") begin
      fail(problem);
    end
  endtask

  function automatic logic [127:0] restored_word(input logic [151:0] line);
    logic [127:0] word;
    for (int w = 0; w < 16; w++) begin
      word[8*w +: 8] = line[8*w +: 8] ^ line[8*(w < 8 ? 16 : 17) +: 8];
    end
    return word;
  endfunction

  // Puts one byte on one wire of the line in the same payload word of every frame, so that the payload repeats
  // there from frame to frame, and gives the scoreboard the words and headers that follow. Only for a set with
  // no stuck wire and no remap, whose forwarded words are the line with DBI undone.
  task automatic fill_payload(input int wire_index, input int word_index, input logic [7:0] value);
    int k;
    for (int i = 0; i < u_far_end.stim_count; i++) begin
      k = u_far_end.stim_index[i];
      if (k >= 0 && k % 64 == word_index) begin
        if (forwarded[k][127:0] != restored_word(u_far_end.stim[i])) begin
          fail($sformatf("fill: forwarded word %0d is not stimulus line %0d with DBI undone", k, i));
          return;
        end
        u_far_end.stim[i][8*wire_index +: 8] = value;
        forwarded[k][127:0] = restored_word(u_far_end.stim[i]);
      end
    end
    build_frame_table("fill");
  endtask

  // RESET TRACKING
  bit     armed;               // outputs are judged only after the first reset
  bit     arm_pending;
  longint core_assert_ps;
  longint core_release_ps;
  longint slice_assert_ps;
  longint slice_release_ps;
  int     core_reset_edges;    // clk_core edges seen with rst_core_n low
  int     slice_reset_edges;
  int     core_run_edges;      // clk_core edges since rst_core_n rose
  int     slice_run_edges;
  longint core_end_ps;         // third clk_core edge after rst_core_n rose, when the core side takes transfers
  longint slice_end_ps;        // third clk_slc edge after rst_slc_n rose
  int     slice_own_edges;     // clk_slc edges since rst_slc_n rose

  // SCOREBOARD
  localparam int Hunt = 0;
  localparam int Header = 1;
  localparam int Track = 2;

  int     sb_state;
  longint sb_next;             // index of the next forwarded word expected
  longint sb_last;             // index of the last word accepted, -1 for none in this epoch
  int     sb_epoch;
  longint sb_run_start;        // index of the marker that began the current run
  bit     sb_resync_ok;        // a disturbance allows the stream to restart at a later marker
  bit     sb_loose;            // words may be lost anywhere (overflow)
  bit     sb_after_core_reset; // words before the first marker of the new stream are not compared
  longint sb_words;
  longint sb_frames;
  int     sb_resyncs;
  int     sb_disturbed_at;     // restarts counted when the last disturbance began
  int     sb_ignored;
  int     sb_min_latency;
  int     sb_max_latency;
  bit     sb_measure_latency;

  // expected counts since the last base
  int crc_min;
  int crc_max;
  int sequence_min;
  int sequence_max;
  int loss_min;
  int loss_max;
  bit loss_unbounded;
  bit overflow_expected;

  // A change of the map in use leaves the header after it unchecked.
  longint sb_unchecked [$];
  int     hidden_crc;
  int     hidden_sequence;

  // A new far-end stream: words may be garbage until the first marker of a frame that was sent.
  task automatic sb_restart_stream();
    sb_unchecked.delete();
    sb_state = Hunt;
    sb_last = -1;
    sb_after_core_reset = 1;
    sb_resync_ok = 1;
    sb_loose = 1;
    sb_disturbed_at = sb_resyncs;
  endtask

  task automatic sb_allow_resync();
    sb_resync_ok = 1;
    sb_disturbed_at = sb_resyncs;
  endtask

  // Words forwarded before the partition loses lock may be garbage, for example after a lag change.
  task automatic sb_go_loose();
    sb_loose = 1;
    sb_disturbed_at = sb_resyncs;
  endtask

  task automatic sb_strict();
    sb_resync_ok = 0;
    sb_loose = 0;
    sb_after_core_reset = 0;
  endtask

  function automatic void count_header(input longint frame_index, input bit exact);
    int f;
    longint previous;
    f = int'(frame_index % frame_count);
    if (!frame_is_data[f] || frame_previous_data[f] == 0) begin
      return;
    end
    previous = frame_index - frame_previous_data[f];
    if (previous < 0) begin
      return;
    end
    foreach (sb_unchecked[i]) begin
      if (sb_unchecked[i] == frame_index) begin
        hidden_crc += frame_crc_error[f];
        hidden_sequence += frame_sequence_error[f];
        return;
      end
    end
    if (exact && previous * 64 >= sb_run_start) begin
      crc_min += frame_crc_error[f];
      sequence_min += frame_sequence_error[f];
    end
    crc_max += frame_crc_error[f];
    sequence_max += frame_sequence_error[f];
  endfunction

  function automatic void accept_word(input longint index, input bit exact_header);
    int slot;
    int latency;
    longint sampled_ps;
    slot = int'(index % 1024);
    if (u_far_end.sample_index[slot] != index || u_far_end.sample_epoch[slot] != u_far_end.epoch) begin
      fail($sformatf("forwarded word %0d was not sent in this stream", index));
      return;
    end
    sampled_ps = u_far_end.sample_ps[slot];
    latency = int'(core_edges - u_far_end.sample_core_edges[slot]);
    if (latency > MaxLatency) begin
      fail($sformatf("word %0d took %0d core cycles from the pins", index, latency));
    end
    if (sb_measure_latency) begin
      if (latency < sb_min_latency) begin
        sb_min_latency = latency;
      end
      if (latency > sb_max_latency) begin
        sb_max_latency = latency;
      end
    end

    // Nothing that the slice side held, or that arrived before a reset ended, comes out later. A reset ends on
    // the third edge of its domain's clock after the port rises, and a word sampled on that edge is dropped.
    if (core_assert_ps >= 0 && sampled_ps <= core_end_ps && now_ps() > core_assert_ps + core_period_ps) begin
      fail($sformatf("word %0d, sampled at %0d ps before the core reset ended at %0d ps, forwarded after it", index,
                     sampled_ps, core_end_ps));
    end
    if (slice_assert_ps >= 0 && sampled_ps <= slice_end_ps
        && now_ps() > slice_assert_ps + SliceFlushEdges * core_period_ps) begin
      fail($sformatf("word %0d, sampled before the slice reset ended, forwarded after it", index));
    end

    if (index % 64 == 1) begin
      count_header(index / 64, exact_header);
    end
    if (index % 64 == 63 && index - 63 >= sb_run_start) begin
      sb_frames++;
    end
    sb_last = index;
    sb_epoch = u_far_end.epoch;
    sb_next = index + 1;
    sb_words++;
  endfunction

  // Frames that passed while the stream was not followed may or may not have been checked.
  function automatic void count_unseen_frames(input longint first_frame, input longint last_frame);
    for (longint f = first_frame; f <= last_frame; f++) begin
      count_header(f, 0);
    end
  endfunction

  function automatic bit find_header(input logic [128:0] word, output longint header_index);
    longint newest;
    longint low;
    newest = u_far_end.newest_index;
    low = newest - 1000;
    if (low < 1) begin
      low = 1;
    end
    if (sb_last >= 0 && sb_epoch == u_far_end.epoch && low < sb_last + 2) begin
      low = sb_last + 2;
    end
    for (longint j = newest; j >= low; j--) begin
      if (j % 64 == 1 && forwarded[int'(j % forwarded_count)] == word) begin
        header_index = j;
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void scoreboard_word(input logic [128:0] word);
    longint header_index;
    bit is_marker;
    is_marker = word[128];
    if (is_marker && word[127:0] != MarkerData) begin
      fail($sformatf("marker word forwarded as %h", word[127:0]));
      return;
    end
    if (sb_state == Track) begin
      // After a disturbance a marker is placed by the header that follows it, since all markers are alike.
      if (is_marker && (sb_resync_ok || sb_loose)) begin
        sb_state = Header;
        return;
      end
      if (word == forwarded[int'(sb_next % forwarded_count)]) begin
        accept_word(sb_next, 1);
        return;
      end
      if (sb_loose) begin
        sb_state = Hunt;
        sb_ignored++;
        return;
      end
      fail($sformatf("forwarded word %0d (word %0d of its frame) is %h, expected %h", sb_next, sb_next % 64,
                     word, forwarded[int'(sb_next % forwarded_count)]));
      sb_state = Hunt;
      sb_loose = 1;
      return;
    end
    if (sb_state == Hunt) begin
      if (is_marker) begin
        sb_state = Header;
      end else if (sb_loose || sb_after_core_reset) begin
        sb_ignored++;
      end else begin
        fail($sformatf("forwarding resumed with a word that is not a marker (%h)", word));
        sb_loose = 1;
      end
      return;
    end

    // a marker cut off by a disturbance and the marker that restarts the stream
    if (is_marker && (sb_resync_ok || sb_loose || sb_after_core_reset)) begin
      return;
    end

    // header after a marker: find the frame in the stream
    if (!is_marker && find_header(word, header_index)) begin
      sb_state = Track;
      if (sb_last >= 0 && sb_epoch == u_far_end.epoch && header_index == sb_last + 2) begin
        accept_word(header_index - 1, 1);
        accept_word(header_index, 1);
        return;
      end
      if (sb_last >= 0 && sb_epoch == u_far_end.epoch) begin
        count_unseen_frames(sb_last / 64 + 1, header_index / 64 - 1);
      end else begin
        count_unseen_frames(0, header_index / 64 - 1);
      end
      sb_run_start = header_index - 1;
      sb_resyncs++;
      sb_resync_ok = 0;
      sb_after_core_reset = 0;
      accept_word(header_index - 1, 1);
      // this header is judged against a frame outside the run, so its count is bounded above only
      accept_word(header_index, 0);
      return;
    end
    if (sb_loose) begin
      sb_state = is_marker ? Header : Hunt;
      sb_ignored++;
      return;
    end
    fail($sformatf("header %h after a marker matches no frame just sent", word));
    sb_state = Hunt;
    sb_loose = 1;
  endfunction

  // A disturbance that the stream itself holds is allowed when the far end reaches it.
  longint resync_at_index;

  always @(posedge clk_core) begin
    if (resync_at_index >= 0 && u_far_end.newest_index >= resync_at_index) begin
      resync_at_index = -1;
      sb_resync_ok = 1;
      sb_disturbed_at = sb_resyncs;
    end
  end

  // The bench keeps to the specification's minimum reset length.
  always @(posedge rst_core_n) begin
    if (arm_pending && now_ps() - core_assert_ps < 10000) begin
      fail($sformatf("the bench held rst_core_n low for only %0d ps", now_ps() - core_assert_ps));
    end
  end

  always @(posedge rst_slc_n) begin
    if (arm_pending && now_ps() - slice_assert_ps < 10000) begin
      fail($sformatf("the bench held rst_slc_n low for only %0d ps", now_ps() - slice_assert_ps));
    end
  end

  // A far end that starts after the release is restarted here.
  longint far_restart_ps;

  always @(posedge clk_slc) begin
    if (far_restart_ps >= 0 && now_ps() >= far_restart_ps) begin
      far_restart_ps = -1;
      u_far_end.restart();
    end
  end

  // ERROR AND LOCK MONITORS
  longint error_pulses;
  int     lock_falls;
  logic   previous_lock;
  longint busy_write_edge;     // edge of a write whose transfer is being timed, -1 for none
  int     busy_edges;
  bit     previous_cfg_valid;
  int     busy_shortest;
  int     busy_longest;
  longint eb_words;

  always @(posedge clk_core) begin
    // outputs are judged from the second edge of the first reset, when the synchronous resets have acted
    if (arm_pending && !armed && !rst_core_n && core_reset_edges >= 1) begin
      armed = 1;
      previous_lock = 0;
    end
    if (armed && failures < 10) begin

      // core side in reset, until the edge after the third one after the port rose
      if (!rst_core_n && core_reset_edges >= 1 || rst_core_n && core_run_edges <= 3 && !test_mode) begin
        if (eb_valid) begin
          fail("eb_valid while the core side is in reset");
        end
        if (sts_error) begin
          fail("sts_error while the core side is in reset");
        end
      end

      // slice side in reset
      if (!rst_slc_n && slice_reset_edges >= SliceFlushEdges) begin
        if (eb_valid) begin
          fail("eb_valid while the slice side is in reset");
        end
        if (rst_core_n && core_run_edges > 8 && !sts_busy) begin
          fail("sts_busy low while the slice side is in reset");
        end
      end
      if (rst_slc_n && rst_core_n && slice_run_edges == ReloadMaxEdges && slice_release_ps > 0
          && core_run_edges > ReloadMaxEdges && sts_busy && busy_write_edge < 0) begin
        fail("sts_busy still high long after the slice reset ended");
      end

      // forwarded words
      if (eb_valid) begin
        eb_words++;
        scoreboard_word({eb_marker, eb_data});
      end

      // error pulses and lock losses
      if (rst_core_n && sts_error) begin
        error_pulses++;
      end
      // every loss counts once, a slice reset in frame lock included
      if (previous_lock && !sts_lock && rst_core_n) begin
        lock_falls++;
        loss_min++;
        loss_max++;
      end
      previous_lock = sts_lock;

      // configuration transfer timing
      // The write is registered at the pins, so sts_busy rises in the second cycle after it.
      if (busy_write_edge >= 0) begin
        busy_edges++;
        if (busy_edges == 1 && sts_busy) begin
          fail("sts_busy rose in the first cycle after a write");
        end
        if (busy_edges == 2 && !sts_busy) begin
          fail("sts_busy did not rise in the second cycle after a write");
        end
        if (!sts_busy && busy_edges > 1) begin
          busy_shortest = busy_edges < busy_shortest ? busy_edges : busy_shortest;
          busy_longest = busy_edges > busy_longest ? busy_edges : busy_longest;
          if (busy_edges < BusyMinEdges) begin
            fail($sformatf("configuration transfer ended after %0d core cycles", busy_edges));
          end
          busy_write_edge = -1;
        end else if (busy_edges > BusyMaxEdges) begin
          fail($sformatf("configuration transfer still busy %0d core cycles after the write", busy_edges));
          busy_write_edge = -1;
        end
      end
      if (!rst_slc_n || !rst_core_n) begin
        busy_write_edge = -1;
      end
      if (cfg_valid && busy_write_edge >= 0 && busy_edges > 0) begin
        busy_write_edge = -1;
      end else if (cfg_valid && !previous_cfg_valid && rst_core_n && rst_slc_n && core_run_edges > 16
                   && slice_run_edges > ReloadMaxEdges && !sts_busy && busy_write_edge < 0) begin
        busy_write_edge = core_edges;
        busy_edges = 0;
      end
    end
    previous_cfg_valid = cfg_valid;

    // reset edge counts
    if (!rst_core_n) begin
      core_reset_edges++;
      core_run_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_run_edges == 3) begin
        core_end_ps = now_ps();
      end
    end
    if (!rst_slc_n) begin
      slice_reset_edges++;
      slice_run_edges = 0;
    end else begin
      slice_reset_edges = 0;
      slice_run_edges++;
    end
  end

  always @(posedge clk_slc) begin
    if (!rst_slc_n) begin
      slice_own_edges = 0;
    end else begin
      slice_own_edges++;
      if (slice_own_edges == 3) begin
        slice_end_ps = now_ps();
      end
    end
  end

  // CONFIGURATION PORT
  task automatic write_register(input logic [3:0] address, input logic [31:0] data);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
  endtask

  // The bench drives and samples the cfg_ port at the falling edge. sts_rdata shows the register two cycles after
  // cfg_rsel.
  task automatic read_register(input logic [3:0] address, output logic [31:0] value);
    @(negedge clk_core);
    cfg_rsel = address;
    repeat (2) @(negedge clk_core);
    value = sts_rdata;
  endtask

  task automatic expect_register(input logic [3:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: register %0d reads %h, expected %h (mask %h)", what, address, value, expected, mask));
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_slice(input int cycles);
    repeat (cycles) @(posedge clk_slc);
  endtask

  task automatic wait_busy_clear(input string what);
    for (int i = 0; i < 200; i++) begin
      @(posedge clk_core);
      if (!sts_busy) begin
        return;
      end
    end
    fail({what, ": sts_busy never fell"});
  endtask

  task automatic write_and_wait(input logic [3:0] address, input logic [31:0] data);
    write_register(address, data);
    wait_core(2);
    wait_busy_clear("write");
    wait_core(2);
  endtask

  // COUNTERS
  logic [15:0] base_crc;
  logic [15:0] base_sequence;
  logic [15:0] base_losses;
  logic [15:0] base_overflows;
  longint      base_pulses;

  task automatic clear_expectations();
    crc_min = 0;
    crc_max = 0;
    sequence_min = 0;
    sequence_max = 0;
    loss_min = 0;
    loss_max = 0;
    loss_unbounded = 0;
    overflow_expected = 0;
  endtask

  // Reads the counters as the base of the next comparison, once they stand still.
  task automatic rebase_counters();
    logic [31:0] first [4];
    logic [31:0] second [4];
    longint pulses;
    for (int attempt = 0; attempt < 50; attempt++) begin
      pulses = error_pulses;
      for (int r = 0; r < 4; r++) begin
        read_register(4'(RegCrcErrors + r), first[r]);
      end
      for (int r = 0; r < 4; r++) begin
        read_register(4'(RegCrcErrors + r), second[r]);
      end
      if (first == second && pulses == error_pulses) begin
        base_crc = first[0][15:0];
        base_sequence = first[1][15:0];
        base_losses = first[2][15:0];
        base_overflows = first[3][15:0];
        base_pulses = pulses;
        clear_expectations();
        return;
      end
    end
    fail("counters never stood still");
  endtask

  // Waits for the middle of a frame, so that no header is between the pins and the counters.
  task automatic wait_mid_frame();
    for (int i = 0; i < 400; i++) begin
      @(posedge clk_core);
      if (sb_state == Track && sb_next % 64 >= 16 && sb_next % 64 < 24) begin
        return;
      end
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value [4];
    int crc;
    int sequence_count;
    int losses;
    int overflows;
    int pulse_low;
    int pulse_high;
    longint pulses;
    wait_mid_frame();
    pulses = error_pulses;
    for (int r = 0; r < 4; r++) begin
      read_register(4'(RegCrcErrors + r), value[r]);
    end
    if (pulses != error_pulses) begin
      wait_mid_frame();
      pulses = error_pulses;
      for (int r = 0; r < 4; r++) begin
        read_register(4'(RegCrcErrors + r), value[r]);
      end
    end
    crc = int'(16'(value[0][15:0] - base_crc));
    sequence_count = int'(16'(value[1][15:0] - base_sequence));
    losses = int'(16'(value[2][15:0] - base_losses));
    overflows = int'(16'(value[3][15:0] - base_overflows));
    $display("%s: CRC_ERRORS +%0d [%0d, %0d], SEQUENCE_ERRORS +%0d [%0d, %0d], LOCK_LOSSES +%0d [%0d, %0d], "
             , what, crc, crc_min, crc_max, sequence_count, sequence_min, sequence_max, losses, loss_min, loss_max,
             "OVERFLOWS +%0d, sts_error pulses +%0d", overflows, pulses - base_pulses);
    if (value[0][31:16] != 0 || value[1][31:16] != 0 || value[2][31:16] != 0 || value[3][31:16] != 0) begin
      fail($sformatf("%s: a counter reads above 16 bits", what));
    end
    if (crc < crc_min || crc > crc_max) begin
      fail($sformatf("%s: CRC_ERRORS rose by %0d, expected %0d to %0d", what, crc, crc_min, crc_max));
    end
    if (sequence_count < sequence_min || sequence_count > sequence_max) begin
      fail($sformatf("%s: SEQUENCE_ERRORS rose by %0d, expected %0d to %0d", what, sequence_count, sequence_min,
                     sequence_max));
    end
    if (losses < loss_min || (!loss_unbounded && losses > loss_max)) begin
      fail($sformatf("%s: LOCK_LOSSES rose by %0d, expected %0d to %0d", what, losses, loss_min, loss_max));
    end
    if (overflow_expected ? overflows == 0 : overflows != 0) begin
      fail($sformatf("%s: OVERFLOWS rose by %0d", what, overflows));
    end
    // every overflow is also a lock loss
    if (overflows > losses) begin
      fail($sformatf("%s: OVERFLOWS rose by %0d but LOCK_LOSSES by %0d", what, overflows, losses));
    end
    // A CRC and a sequence error of one header may share a pulse, and so may the two counts of an overflow.
    pulse_low = (crc > sequence_count ? crc : sequence_count) + losses;
    pulse_high = crc + sequence_count + losses + overflows;
    if (pulses - base_pulses < longint'(pulse_low) || pulses - base_pulses > longint'(pulse_high)
        || (pulse_high > 0) != (pulses > base_pulses)) begin
      fail($sformatf("%s: %0d sts_error pulses for %0d counted errors", what, pulses - base_pulses, pulse_high));
    end
  endtask

  // RESETS
  localparam longint NotYet = 64'h7FFF_FFFF_FFFF_FFFF;

  task automatic assert_core_reset();
    arm_pending = 1;
    rst_core_n = 0;
    core_assert_ps = now_ps();
    core_release_ps = NotYet;
    core_end_ps = NotYet;
    sb_restart_stream();
  endtask

  task automatic assert_slice_reset();
    arm_pending = 1;
    rst_slc_n = 0;
    slice_assert_ps = now_ps();
    slice_release_ps = NotYet;
    slice_end_ps = NotYet;
    sb_allow_resync();
  endtask

  task automatic release_resets(input bit core, input bit slice);
    step_off_edges();
    if (core) begin
      rst_core_n = 1;
      core_release_ps = now_ps();
    end
    if (slice) begin
      rst_slc_n = 1;
      slice_release_ps = now_ps();
    end
  endtask

  // Asserts the chosen resets at a random phase. The far end is reset with the core side and restarts
  // offset_words slice words after the release (before it when negative); with keep_traffic it goes on sending
  // frames until then.
  task automatic apply_reset(input bit core, input bit slice, input longint length_ps, input int offset_words,
                             input bit keep_traffic, input int phase_ps);
    longint offset_ps;
    longint hold_ps;
    offset_ps = longint'(real'(offset_words) * slc_period_ps);
    #(1 + random_below(phase_ps));
    if (core) begin
      assert_core_reset();
      if (!keep_traffic) begin
        u_far_end.stop();
      end
    end
    if (slice) begin
      assert_slice_reset();
    end

    // a far end that starts early does so while this side is still held in reset
    hold_ps = length_ps;
    if (core && offset_ps < -length_ps) begin
      hold_ps = -offset_ps;
    end
    if (core && offset_ps <= 0) begin
      #(hold_ps + offset_ps);
      u_far_end.restart();
      #(-offset_ps);
    end else begin
      #(hold_ps);
    end
    release_resets(core, slice);
    if (core && offset_ps > 0) begin
      far_restart_ps = now_ps() + offset_ps;
    end
  endtask

  // TRAINING
  longint training_start_ps;

  task automatic check_training(input logic [18:0] expected_failed, input int expected_map,
                                input bit expected_training_failed, input string what);
    logic [31:0] status;
    longint done_ps;
    longint earliest;
    longint latest;
    earliest = training_start_ps + longint'(real'(TrainingCycles) * slc_period_ps);
    latest = earliest + 80 * core_period_ps;
    for (int i = 0; i < 6000; i++) begin
      read_register(RegStatus, status);
      if (status[StatusDone]) begin
        break;
      end
    end
    done_ps = now_ps();
    if (!status[StatusDone]) begin
      fail({what, ": training never ended"});
    end
    if (done_ps < earliest || done_ps > latest + 4 * core_period_ps) begin
      fail($sformatf("%s: training ended %0d ps after it started, expected %0d to %0d", what,
                     done_ps - training_start_ps, earliest - training_start_ps, latest - training_start_ps));
    end
    if (status[StatusTrainingFailed] != expected_training_failed) begin
      fail($sformatf("%s: STATUS.training_failed is %0d", what, status[StatusTrainingFailed]));
    end
    expect_register(RegFailed, 32'hFFFF_FFFF, {13'd0, expected_failed}, {what, ": FAILED"});
    expect_register(RegMap, 32'hFFFF_FFFF, 32'(expected_map), {what, ": MAP"});

    // The chosen map reaches the slice side by a transfer of its own, and frames that arrive during training
    // may restart at the next marker after it.
    wait_core(2);
    wait_busy_clear({what, ": map after training"});
    wait_slice(80);
    $display("%s: training ended after %0d ps, FAILED %h, MAP %0d", what, done_ps - training_start_ps,
             expected_failed, expected_map);
  endtask

  // After a core reset alone the slice side gives back the last training's results, so the registers show
  // them within a reload time of the release.
  task automatic check_restore(input logic [18:0] expected_failed, input int expected_map,
                               input bit expected_training_failed, input string what);
    logic [31:0] status;
    longint done_ps;
    longint latest;
    latest = core_release_ps + ReloadMaxEdges * core_period_ps;
    for (int i = 0; i < ReloadMaxEdges; i++) begin
      read_register(RegStatus, status);
      // a first read that comes late can only tell that the restore has happened by then
      if (i == 0 && now_ps() > latest) begin
        latest = now_ps();
      end
      if (status[StatusDone]) begin
        break;
      end
    end
    done_ps = now_ps();
    if (!status[StatusDone] || done_ps > latest) begin
      fail($sformatf("%s: STATUS reads %h %0d ps after the release", what, status, done_ps - core_release_ps));
    end
    if (status[StatusTrainingFailed] != expected_training_failed) begin
      fail($sformatf("%s: STATUS.training_failed is %0d", what, status[StatusTrainingFailed]));
    end
    expect_register(RegFailed, 32'hFFFF_FFFF, {13'd0, expected_failed}, {what, ": FAILED"});
    expect_register(RegMap, 32'hFFFF_FFFF, 32'(expected_map), {what, ": MAP"});
    wait_core(2);
    wait_busy_clear({what, ": reload after the restore"});
    $display("%s: results back %0d ps after the release, FAILED %h, MAP %0d", what, done_ps - core_release_ps,
             expected_failed, expected_map);
  endtask

  // Training starts when the reset ends or a train write is taken; the done flag must fall meanwhile.
  task automatic expect_training_running(input string what);
    expect_register(RegStatus, 32'h1 << StatusDone, 32'h0, {what, ": STATUS.training_done during training"});
  endtask

  task automatic start_training(input string what);
    write_register(RegControl, Train);
    training_start_ps = now_ps();
    wait_core(24);
    expect_training_running(what);
  endtask

  // FRAMES
  task automatic wait_frames(input int frames, input int timeout_cycles, input string what);
    longint target;
    target = sb_frames + frames;
    for (int i = 0; i < timeout_cycles; i++) begin
      @(posedge clk_core);
      if (sb_frames >= target && sb_state == Track) begin
        return;
      end
    end
    fail($sformatf("%s: %0d of %0d frames forwarded in %0d core cycles", what, sb_frames - target + frames,
                   frames, timeout_cycles));
  endtask

  // MAP CHANGES
  // A change of the map in use keeps the lock, and the header that follows it is not checked. The write is made
  // early in a frame, so that the change reaches the slice side well before the next frame's header.
  int map_change_falls;

  task automatic wait_for_map_change(input string what);
    longint position;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk_core);
      position = u_far_end.newest_index;
      if (sb_state == Track && position % 64 >= 8 && position % 64 < 20) begin
        break;
      end
    end
    if (position % 64 < 8 || position % 64 >= 20) begin
      fail({what, ": no frame start to time the map change"});
    end
    map_change_falls = lock_falls;
    sb_unchecked.push_back(position / 64 + 1);
  endtask

  task automatic change_map(input logic [3:0] address, input logic [31:0] data, input string what);
    wait_for_map_change(what);
    cfg_valid = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    wait_core(2);
    wait_busy_clear(what);
    wait_core(2);
  endtask

  task automatic expect_lock_kept(input string what);
    if (lock_falls != map_change_falls || !sts_lock) begin
      fail($sformatf("%s: the map change lost the lock (%0d falls of sts_lock)", what,
                     lock_falls - map_change_falls));
    end
  endtask

  // Waits for forwarding to resume after a disturbance and then demands a clean stream.
  task automatic relock(input int frames, input int timeout_cycles, input string what);
    for (int i = 0; i < timeout_cycles; i++) begin
      if (sb_resyncs != sb_disturbed_at && sb_state == Track) begin
        break;
      end
      @(posedge clk_core);
    end
    if (sb_resyncs == sb_disturbed_at || sb_state != Track) begin
      fail({what, ": forwarding did not restart at a marker"});
    end
    sb_strict();
    wait_frames(frames, 64 * (frames + 2), what);
  endtask

  // Waits until the stream has been followed for whole frames, then demands a clean stream.
  task automatic settle(input int frames, input int timeout_cycles, input string what);
    longint start_frames;
    int start_ignored;
    int start_resyncs;
    start_frames = sb_frames;
    start_ignored = sb_ignored;
    start_resyncs = sb_resyncs;
    for (int i = 0; i < timeout_cycles; i++) begin
      @(posedge clk_core);
      if (sb_ignored != start_ignored || sb_resyncs != start_resyncs || sb_state == Hunt) begin
        start_frames = sb_frames;
        start_ignored = sb_ignored;
        start_resyncs = sb_resyncs;
      end else if (sb_frames >= start_frames + frames && sb_state == Track) begin
        sb_strict();
        return;
      end
    end
    fail({what, ": the stream did not settle"});
  endtask

  task automatic expect_wire_lock(input logic [18:0] mask, input string what);
    logic [31:0] value;
    read_register(RegWireLock, value);
    if ((value[18:0] & mask) != mask || value[31:19] != 0) begin
      fail($sformatf("%s: WIRE_LOCK reads %h", what, value));
    end
  endtask

  task automatic expect_locked(input string what);
    logic [31:0] status;
    read_register(RegStatus, status);
    if (!status[StatusLock] || !sts_lock || status[StatusSliceReset]) begin
      fail($sformatf("%s: STATUS reads %h, sts_lock %0d", what, status, sts_lock));
    end
  endtask

  task automatic set_fault(input int wire_index, input int kind);
    u_far_end.fault[wire_index] = kind;
  endtask

  task automatic clear_faults();
    for (int w = 0; w < 19; w++) begin
      u_far_end.fault[w] = FaultNone;
      u_far_end.burst_slip[w] = -1;
      u_far_end.own_prbs_at[w] = -1;
    end
  endtask

  // Registers after a core reset, read in the cycles that follow.
  task automatic expect_reset_values(input string what);
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, {what, ": CONTROL"});
    expect_register(RegFailed, 32'hFFFF_FFFF, 32'h0, {what, ": FAILED"});
    for (int r = RegCrcErrors; r <= RegPrbsErrors; r++) begin
      expect_register(4'(r), 32'hFFFF_FFFF, 32'h0, $sformatf("%s: register %0d", what, r));
    end
    for (int r = 10; r < 16; r++) begin
      expect_register(4'(r), 32'hFFFF_FFFF, 32'h0, $sformatf("%s: unlisted register %0d", what, r));
    end
  endtask

  // Releases a reset at release_ps. Until the reset ends, on the third edge of its domain's clock, the bench
  // writes early_data to early_address in every cycle. The access follows in the first cycle in which the domain
  // takes transfers, and its read is taken two cycles later. The early writes are dropped for the core reset and
  // kept for the slice reset, since clk_core takes writes while the slice side is in reset.
  task automatic release_with_access(input bit core, input longint release_ps, input logic [3:0] early_address,
                                     input logic [31:0] early_data, input logic [3:0] read_address,
                                     input logic [3:0] write_address, input logic [31:0] write_data,
                                     output logic [31:0] read_value);
    if (release_ps < now_ps()) begin
      fail("a reset release was asked for in the past");
    end else begin
      #(release_ps - now_ps());
    end
    cfg_rsel = early_address;
    cfg_valid = 1'b1;
    cfg_addr = early_address;
    cfg_wdata = early_data;
    release_resets(core, !core);
    if (core) begin
      repeat (3) @(posedge clk_core);
    end else begin
      repeat (3) @(posedge clk_slc);
    end
    @(negedge clk_core);
    cfg_rsel = read_address;
    cfg_addr = write_address;
    cfg_wdata = write_data;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    @(negedge clk_core);
    read_value = sts_rdata;
  endtask

  // SCENARIOS
  // The resets fall before the first clock edge, so that the state they meet is the start state, random or
  // not as the run's options say.
  task automatic power_on(input longint length_ps, input int offset_words);
    apply_reset(1, 1, length_ps, offset_words, 0, 300);
    training_start_ps = core_release_ps;
  endtask

  task automatic test_basic();
    logic [31:0] value;
    sb_measure_latency = 1;
    u_far_end.spare_source = 9;

    // Writes while the core side is in reset and until it ends are dropped, and an access in the first cycle after
    // it is taken.
    #(1);
    assert_core_reset();
    assert_slice_reset();
    wait_core(4);
    write_register(RegMap, 32'd5);
    write_register(RegControl, MapOverride | PrbsLive);
    wait_core(8);
    u_far_end.restart();
    release_resets(0, 1);
    release_with_access(1, now_ps(), RegControl, MapOverride | PrbsLive, RegMap, RegMap, 32'd9, value);
    training_start_ps = core_release_ps;
    if (value != NoMap) begin
      fail($sformatf("MAP read in the first cycle after the core reset gives %h", value));
    end
    expect_reset_values("after the core reset");
    expect_training_running("after the core reset");

    // The cfg_ inputs are registered at the pins, so a write shows on sts_rdata in the third cycle after it.
    @(negedge clk_core);
    cfg_rsel = RegControl;
    wait_core(2);
    @(negedge clk_core);
    cfg_valid = 1'b1;
    cfg_addr = RegControl;
    cfg_wdata = MapOverride | Train | ClearCounters;
    training_start_ps = now_ps();
    for (int cycle = 1; cycle <= 5; cycle++) begin
      logic [31:0] expected;
      @(negedge clk_core);
      cfg_valid = 1'b0;
      expected = cycle < 3 ? 32'h0 : cycle < 5 ? MapOverride : 32'd9;
      if (sts_rdata != expected) begin
        fail($sformatf("%s reads %h in cycle %0d after the write, expected %h", cycle < 5 ? "CONTROL" : "MAP",
                       sts_rdata, cycle, expected));
      end
      if (cycle == 3) begin
        cfg_rsel = RegMap;
      end
    end
    wait_busy_clear("override");
    write_and_wait(RegControl, 32'h0);
    expect_register(RegMap, 32'hFFFF_FFFF, NoMap, "MAP after the override is cleared");
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, "CONTROL after the override is cleared");

    check_training('0, NoMap, 0, "basic");
    rebase_counters();
    relock(4, 20000, "basic");
    expect_locked("basic");
    expect_wire_lock(AllWires, "basic");
    expect_register(RegPrbsErrors, 32'hFFFF_FFFF, 32'h0, "PRBS_ERRORS");
    write_and_wait(RegMap, 32'd9);
    expect_register(RegMap, 32'hFFFF_FFFF, NoMap, "MAP written without the override");
    wait_frames(frame_count, 64 * (frame_count + 4), "basic");
    check_counters("basic");
  endtask

  // Counts the core cycles without sts_lock and the rise of LOCK_LOSSES over a window.
  task automatic measure_unlocked(input int cycles, output int low_cycles, output int losses);
    logic [31:0] losses_before;
    logic [31:0] losses_after;
    read_register(RegLockLosses, losses_before);
    low_cycles = 0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk_core);
      low_cycles += int'(!sts_lock);
    end
    read_register(RegLockLosses, losses_after);
    losses = int'(16'(losses_after[15:0] - losses_before[15:0]));
  endtask

  task automatic test_lags();
    int lock_low;
    int losses;
    for (int w = 0; w < 19; w++) begin
      u_far_end.lag[w] = random_below(16);
    end
    u_far_end.lag[3] = 7;
    u_far_end.lag[4] = 8;
    u_far_end.lag[17] = 15;
    u_far_end.lag[18] = 0;
    u_far_end.skip_mode = SkipEveryGap;
    power_on(30000, 0);
    check_training('0, NoMap, 0, "lags");
    rebase_counters();
    relock(6, 20000, "lags");
    expect_locked("lags");
    expect_wire_lock(AllWires, "lags");
    check_counters("lags");

    // new lags in mid-traffic
    for (int w = 0; w < 19; w++) begin
      u_far_end.lag[w] = random_below(16);
    end
    u_far_end.lag[10] = 15;
    u_far_end.lag[11] = 0;
    sb_go_loose();
    relock(6, 2000, "new lags");
    expect_wire_lock(AllWires, "new lags");

    // A wire three words late sees the marker pattern two words away from the word in which most wires see
    // it, so it takes no candidate and the slice stays out of lock with no failed alignment to count.
    u_far_end.lag[11] = 24;
    sb_go_loose();
    wait_slice(640);
    measure_unlocked(1200, lock_low, losses);
    if (lock_low != 1200 || losses != 0) begin
      fail($sformatf("wire three words late: lock low %0d of 1200 cycles, LOCK_LOSSES +%0d", lock_low, losses));
    end
    expect_wire_lock(AllWires & ~(19'(1) << 11), "wire three words late");
    expect_register(RegWireLock, 32'h1 << 11, 32'h0, "WIRE_LOCK of the wire three words late");

    // One wire a word ahead of the rest and one a word behind: each is within a word of most wires and locks,
    // but the markers span three words, so the alignment fails, counts and every wire hunts again.
    for (int w = 0; w < 19; w++) begin
      u_far_end.lag[w] = 8;
    end
    u_far_end.lag[3] = 0;
    u_far_end.lag[11] = 16;
    sb_go_loose();
    wait_slice(640);
    measure_unlocked(1200, lock_low, losses);
    if (lock_low != 1200 || losses < 2) begin
      fail($sformatf("markers over three words: lock low %0d of 1200 cycles, LOCK_LOSSES +%0d", lock_low, losses));
    end
    // Every candidate was taken where the pattern was on every wire, so each failure sends every wire on.
    begin
      logic [31:0] value;
      logic [18:0] unlocked;
      unlocked = '0;
      for (int i = 0; i < 300; i++) begin
        read_register(RegWireLock, value);
        unlocked |= ~value[18:0];
      end
      if (unlocked != AllWires) begin
        fail($sformatf("markers over three words: wires %h never left their lock", AllWires & ~unlocked));
      end
    end
    // Every wire hunts again at once, so the wires at lags 8 to 15 lock one word after the rest. The slice must
    // still slip the earlier wires rather than fail its alignment.
    loss_unbounded = 1;
    for (int w = 0; w < 19; w++) begin
      u_far_end.lag[w] = (5 * w + 3) % 16;
    end
    relock(6, 2000, "lag restored");
    expect_wire_lock(AllWires, "lag restored");
    check_counters("lags");
  endtask

  // One training per fault: the spare carries a copy of the faulted wire, so a remap gives clean frames.
  task automatic train_with_fault(input int wire_index, input int kind, input int offset_words, input bit first,
                                  input string what);
    bit spare;
    spare = wire_index == 18;
    if (!first) begin
      sb_restart_stream();
      if (offset_words < 0) begin
        u_far_end.restart();
      end else begin
        u_far_end.stop();
      end
    end
    clear_faults();
    u_far_end.spare_source = spare ? -1 : wire_index;
    set_fault(wire_index, kind);
    if (first) begin
      power_on(20000, offset_words);
    end else if (offset_words < 0) begin
      wait_slice(-offset_words);
      start_training(what);
    end else begin
      start_training(what);
      wait_slice(offset_words);
      u_far_end.restart();
    end
    // a failed spare alone leaves every logical wire in place, so training does not fail
    check_training(19'(1) << wire_index, spare ? NoMap : wire_index, 0, what);
    rebase_counters();
    relock(4, 20000, what);
    expect_locked(what);
    expect_wire_lock(AllWires & ~(19'(1) << wire_index), what);
    check_counters(what);
  endtask

  task automatic test_faults(input int offset_words, input int data_wire, input int data_fault,
                             input int dbi_wire, input int dbi_fault, input int spare_fault);
    train_with_fault(data_wire, data_fault, offset_words, 1, "data wire fault");
    train_with_fault(dbi_wire, dbi_fault, offset_words, 0, "DBI wire fault");
    train_with_fault(18, spare_fault, offset_words, 0, "spare wire fault");
  endtask

  // One flipped bit leaves 15 matched bits before the next flip 31 bits later, and 16 when it is 32 bits later.
  // So a burst at a gap of 31 never synchronizes a checker and every wire passes once the burst ends, but at a
  // gap of 32 each checker synchronizes and the next flip fails its wire. The first flip comes within 16 bits of
  // the restart, so that no checker synchronizes before the burst. A gap of 32 keeps the flips on one bit of the
  // byte, so the bench moves that bit from one training to the next. The frames after the burst are clean either
  // way.
  task automatic train_with_bursts(input int gap, input int shift, input bit follow_frames, input string what);
    sb_restart_stream();
    u_far_end.restart();
    clear_faults();
    u_far_end.spare_source = -1;
    for (int w = 0; w < 19; w++) begin
      set_fault(w, FaultBurst);
      u_far_end.burst_gap[w] = gap;
      u_far_end.burst_first[w] = 8 + (w + shift) % 8;
      u_far_end.burst_bits[w] = 2000;
    end
    start_training(what);
    check_training(gap == 31 ? '0 : AllWires, NoMap, gap != 31, what);
    if (follow_frames) begin
      rebase_counters();
      relock(4, 20000, what);
      check_counters(what);
    end
  endtask

  // A burst at a gap of 31 ends with its last flip at bit L, whose mispredictions at L + 14 and L + 15 leave 16
  // matched bits up to L + 31, where each checker synchronizes. A slip then mispredicts bit L + 32 alone, the
  // first bit in the window, and every wire must fail. The bench places bit L + 15 at each position of the byte
  // in turn, so that the run before the synchronization starts at every bit and the mispredicted bit shares
  // the synchronizing word in seven of the eight positions. The slip leaves a valid PRBS-15 stream, so the
  // window holds no other error.
  task automatic train_with_slip(input int shift, input string what);
    sb_restart_stream();
    u_far_end.restart();
    clear_faults();
    u_far_end.spare_source = -1;
    for (int w = 0; w < 19; w++) begin
      int first;
      first = 8 + ((w + shift) % 8 + 5) % 8;   // bit L + 15 = first + 1875 at stream position (w + shift) % 8
      set_fault(w, FaultBurst);
      u_far_end.burst_gap[w] = 31;
      u_far_end.burst_first[w] = first;
      u_far_end.burst_bits[w] = first + 31 * 60 + 1;
      u_far_end.burst_slip[w] = first + 31 * 60 + 32;
    end
    start_training(what);
    check_training(AllWires, NoMap, 1, what);
  endtask

  // Each wire sends its own PRBS-15, placed so that a burst at a gap of 31 ends with its last flip 16 bits
  // before the bits 0 0 1 and thirteen zeros that close the sequence's run of 14 zeros. The last misprediction
  // then falls three bits before the one, in the same word, and the 16 matched bits after it hold that one
  // alone, so every checker synchronizes and every wire passes. The bench moves the one over bits 4 to 0 of
  // the word.
  task automatic train_with_lone_one(input int shift, input string what);
    sb_restart_stream();
    clear_faults();
    u_far_end.spare_source = -1;
    for (int w = 0; w < 19; w++) begin
      int first;
      first = 8 + (1 - (w + shift) % 5 + 8) % 8;   // the one at stream position 7 - (w + shift) % 5
      set_fault(w, FaultBurst);
      u_far_end.burst_gap[w] = 31;
      u_far_end.burst_first[w] = first;
      u_far_end.burst_bits[w] = first + 31 * 20 + 1;
      u_far_end.own_prbs_at[w] = first + 31 * 20 + 16;
    end
    u_far_end.restart();
    start_training(what);
    check_training('0, NoMap, 0, what);
  endtask

  task automatic test_faults_mixed();
    int restart_cycles;
    test_faults(0, 0, FaultStuck1, 16, FaultNoisy, FaultStuck0);
    train_with_bursts(31, 0, 0, "bursts with 15 matched bits");
    train_with_bursts(31, 4, 1, "bursts with 15 matched bits, shifted");
    for (int shift = 0; shift < 8; shift++) begin
      train_with_bursts(32, shift, shift == 7, $sformatf("bursts with 16 matched bits, shifted %0d", shift));
    end
    for (int shift = 0; shift < 8; shift++) begin
      train_with_slip(shift, $sformatf("one error after the synchronization, shifted %0d", shift));
    end
    for (int shift = 0; shift < 5; shift++) begin
      train_with_lone_one(shift, $sformatf("a lone one after the last error, shifted %0d", shift));
    end
    clear_faults();

    // train written while training restarts it
    clear_faults();
    u_far_end.spare_source = 13;
    set_fault(13, FaultStuck0);
    u_far_end.restart();
    sb_restart_stream();
    start_training("restart");
    restart_cycles = 1000 + random_below(1000);
    wait_slice(restart_cycles);
    u_far_end.restart();
    start_training("restarted training");
    check_training(19'(1) << 13, 13, 0, "restarted training");
    rebase_counters();
    relock(4, 20000, "restarted training");
    check_counters("restarted training");

    // two failed wires: no remap
    set_fault(2, FaultStuck0);
    u_far_end.restart();
    sb_restart_stream();
    start_training("two failed wires");
    check_training((19'(1) << 13) | (19'(1) << 2), NoMap, 1, "two failed wires");
    wait_slice(2000);
    if (sts_lock || sb_state == Track && sb_resync_ok == 0) begin
      fail("frame lock with a stuck data wire and no remap");
    end

    // A wire dead from power-up never synchronizes, so its window never opens, and training still ends on its
    // timer. A dead spare alone shows in FAILED only. With a dead data wire as well, training fails.
    clear_faults();
    u_far_end.spare_source = -1;
    set_fault(18, FaultStuck0);
    power_on(20000, 0);
    check_training(19'(1) << 18, NoMap, 0, "spare stuck at 0 from power-up");
    rebase_counters();
    relock(4, 20000, "spare stuck at 0 from power-up");
    expect_locked("spare stuck at 0 from power-up");
    expect_wire_lock(AllWires & ~(19'(1) << 18), "spare stuck at 0 from power-up");
    check_counters("spare stuck at 0 from power-up");
    set_fault(18, FaultStuck1);
    set_fault(8, FaultStuck1);
    power_on(20000, 0);
    check_training((19'(1) << 18) | (19'(1) << 8), NoMap, 1, "spare and wire 8 stuck at 1 from power-up");
    wait_slice(2000);
    if (sts_lock) begin
      fail("frame lock with wire 8 and the spare stuck at 1");
    end
  endtask

  // Waits until the last frame of the set's first pass is forwarded.
  task automatic wait_end_of_set(input string what);
    for (int i = 0; i < 64 * (frame_count + 8); i++) begin
      @(posedge clk_core);
      if (sb_state == Track && sb_epoch == u_far_end.epoch && sb_last >= forwarded_count - 44
          && sb_last < forwarded_count) begin
        return;
      end
    end
    fail({what, ": the end of the set was never forwarded"});
  endtask

  // The set's figures, less the errors of headers that followed a map change.
  task automatic expect_set_figures(input string what);
    int crc;
    int sequence_count;
    crc = info[InfoCrcErrors] - hidden_crc;
    sequence_count = info[InfoSequenceErrors] - hidden_sequence;
    if (crc_min != crc_max || sequence_min != sequence_max || crc_max != crc || sequence_max != sequence_count)
    begin
      fail($sformatf("%s: the bench expects CRC %0d to %0d and sequence %0d to %0d errors, the set %0d and %0d",
                     what, crc_min, crc_max, sequence_min, sequence_max, crc, sequence_count));
    end
    expect_register(RegCrcErrors, 32'hFFFF_FFFF, crc, {what, ": CRC_ERRORS of the set"});
    expect_register(RegSequenceErrors, 32'hFFFF_FFFF, sequence_count, {what, ": SEQUENCE_ERRORS of the set"});
    expect_register(RegLockLosses, 32'hFFFF_FFFF, info[InfoLockLosses], {what, ": LOCK_LOSSES of the set"});
    expect_register(RegWireLock, 32'hFFFF_FFFF, info[InfoWireLock], {what, ": WIRE_LOCK of the set"});
  endtask

  // Lets the set's own corrupted marker pass, with the restart that it causes, when it would fall within the
  // next frames.
  task automatic pass_lost_marker(input int frames, input string what);
    longint marker_index;
    marker_index = 64 * longint'(info[InfoLostMarkerFrame])
                   + u_far_end.newest_index / forwarded_count * forwarded_count;
    if (marker_index < u_far_end.newest_index) begin
      marker_index += forwarded_count;
    end
    if (marker_index - u_far_end.newest_index < 64 * frames) begin
      resync_at_index = marker_index - 8;
      wait (u_far_end.newest_index >= marker_index);
      relock(2, 2000, what);
    end
  endtask

  task automatic test_errors();
    int lost_marker;
    int first_error;
    u_far_end.skip_mode = SkipSparse;
    power_on(20000, 0);
    check_training(info[InfoFailed][18:0], info[InfoMap], info[InfoTrainingFailed][0], "errors");
    rebase_counters();

    // the set's own corrupted marker loses the lock once
    lost_marker = info[InfoLostMarkerFrame];
    resync_at_index = 64 * lost_marker - 8;
    relock(2, 20000, "errors");

    // A move of wire 9 onto the spare in the frame before the set's first header error hides that error, since
    // the header after a change of the map is not checked. The map returns before the spare's own errors.
    first_error = info[InfoFirstErrorFrame];
    if (u_far_end.newest_index >= 64 * (first_error - 1)) begin
      fail($sformatf("errors: the lock came after frame %0d", first_error - 1));
    end
    u_far_end.spare_source = 9;
    write_and_wait(RegMap, 32'd9);
    wait (u_far_end.newest_index >= 64 * (first_error - 1));
    change_map(RegControl, MapOverride, "errors: wire 9 on the spare");
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd9, "errors: MAP with the override");
    wait_frames(2, 400, "errors: wire 9 on the spare");
    expect_lock_kept("errors: wire 9 on the spare");
    wait (u_far_end.newest_index >= 64 * (SpareErrorFrame - 2));
    change_map(RegControl, 32'h0, "errors: no remap");
    wait (u_far_end.newest_index >= 64 * (SpareErrorFrame - 1) + 8);
    u_far_end.spare_source = -1;
    expect_lock_kept("errors: no remap");
    wait_end_of_set("errors");
    if (hidden_crc != 1 || hidden_sequence != 0) begin
      fail($sformatf("errors: the map changes hid %0d CRC and %0d sequence errors, not frame %0d's CRC error",
                     hidden_crc, hidden_sequence, first_error));
    end
    check_counters("errors");
    expect_set_figures("errors");

    // clear_counters
    wait_mid_frame();
    write_register(RegControl, ClearCounters);
    wait_core(2);
    for (int r = RegCrcErrors; r <= RegPrbsErrors; r++) begin
      expect_register(4'(r), 32'hFFFF_FFFF, 32'h0, $sformatf("register %0d after clear_counters", r));
    end
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, "CONTROL after clear_counters");
    wait_busy_clear("clear_counters");
    rebase_counters();

    // one marker bit wrong on one wire loses the lock once
    u_far_end.corrupt_left = 1;
    u_far_end.corrupt_marker_wire = 6;
    sb_allow_resync();
    relock(4, 2000, "corrupted marker");
    check_counters("corrupted marker");
    if (loss_min != 1) begin
      fail($sformatf("a corrupted marker gave %0d lock losses at sts_lock", loss_min));
    end

    // A skip word that one mapped wire gets wrong is neither marker nor skip there, so the lock is lost once and
    // the word is never written. The scoreboard stays strict, so a forwarded skip word fails the run. A byte
    // turned into the marker also fails the alignment that follows, which counts a second loss.
    u_far_end.skip_mode = SkipEveryGap;
    wait_frames(2, 400, "skip in every gap");
    for (int trial = 0; trial < 6; trial++) begin
      int wire_index;
      logic [7:0] mask;
      string what;
      pass_lost_marker(14, "the set's corrupted marker");
      wire_index = trial == 0 ? 6 : trial == 1 ? 0 : trial == 2 ? 15 : trial == 3 ? 16 : trial == 4 ? 9 : 18;
      mask = trial == 0 ? 8'h01 : trial == 1 ? 8'h80 : trial == 2 ? 8'h10 : trial == 3 ? 8'h04 : trial == 4 ? 8'hFF
             : 8'h20;
      what = $sformatf("skip word with wire %0d changed by %h", wire_index, mask);
      wait_mid_frame();
      rebase_counters();
      map_change_falls = lock_falls;
      u_far_end.corrupt_skip_mask = mask;
      u_far_end.corrupt_skip_wire = wire_index;
      if (wire_index == 18) begin
        // the spare carries no logical wire, so only its own lock is lost
        wait_frames(6, 800, what);
        expect_lock_kept(what);
        expect_wire_lock(AllWires, what);
      end else begin
        sb_allow_resync();
        relock(4, 2000, what);
        expect_locked(what);
        expect_wire_lock(AllWires, what);
        if (loss_min != 1) begin
          fail($sformatf("%s: %0d lock losses at sts_lock", what, loss_min));
        end
        if (mask == 8'hFF) begin
          loss_max++;
        end
      end
      if (u_far_end.corrupt_skip_wire >= 0) begin
        fail({what, ": no skip word was sent"});
      end
      check_counters(what);
    end
  endtask

  // Remap by training on a set with a failed wire, then a slice reset alone in mid-traffic.
  task automatic test_remap();
    logic [31:0] value;
    longint released;
    string next_set;
    u_far_end.skip_mode = SkipOtherGap;
    power_on(20000, 0);
    check_training(info[InfoFailed][18:0], info[InfoMap], info[InfoTrainingFailed][0], "remap");
    rebase_counters();
    relock(4, 20000, "remap");
    expect_locked("remap");
    expect_register(RegWireLock, 32'hFFFF_FFFF, info[InfoWireLock], "WIRE_LOCK with the failed wire");

    // Slice reset alone in frame lock, in mid-traffic, with the override value written as it ends and a write in
    // the first cycle after it. The reset counts one lock loss.
    wait_slice(random_below(64));
    #(random_below(1000));
    assert_slice_reset();
    wait_core(30);
    expect_register(RegStatus, (32'h1 << StatusSliceReset) | (32'h1 << StatusBusy),
                    (32'h1 << StatusSliceReset) | (32'h1 << StatusBusy), "STATUS in the slice reset");
    release_with_access(0, now_ps(), RegMap, info[InfoMap], RegFailed, RegControl, PrbsLive, value);
    released = now_ps();
    if (value != info[InfoFailed]) begin
      fail($sformatf("FAILED read in the first cycle after the slice reset gives %h", value));
    end
    relock(4, 600, "after the slice reset");
    if (now_ps() - released > longint'(real'(TrainingCycles) * slc_period_ps)) begin
      fail("lock after the slice reset took as long as a training");
    end
    check_counters("slice reset in frame lock");
    if (loss_min != 1) begin
      fail($sformatf("a slice reset in frame lock gave %0d lock losses at sts_lock", loss_min));
    end
    expect_register(RegFailed, 32'hFFFF_FFFF, info[InfoFailed], "FAILED after the slice reset");
    expect_register(RegMap, 32'hFFFF_FFFF, info[InfoMap], "MAP after the slice reset");
    expect_register(RegStatus, 32'h1F, 32'h3, "STATUS after the slice reset");
    expect_register(RegControl, 32'hFFFF_FFFF, PrbsLive, "CONTROL written after the slice reset");

    // the live checkers see frames, not PRBS, so every wire reports errors
    wait_frames(2, 400, "live check on frames");
    read_register(RegPrbsErrors, value);
    if (value[18:0] == 0 || value[31:19] != 0) begin
      fail($sformatf("prbs_live written after the slice reset never reached the checkers (%h)", value));
    end
    write_and_wait(RegControl, 32'h0);

    // the override value written as the slice reset ended was kept, and equals the trained map
    write_and_wait(RegControl, MapOverride);
    expect_register(RegMap, 32'hFFFF_FFFF, info[InfoMap], "MAP written as the slice reset ended");
    wait_frames(2, 400, "override at the trained map");
    write_and_wait(RegControl, ClearCounters);
    expect_register(RegPrbsErrors, 32'hFFFF_FFFF, 32'h0, "PRBS_ERRORS after clear_counters");
    expect_register(RegFailed, 32'hFFFF_FFFF, info[InfoFailed], "FAILED after the live check");
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, "CONTROL after clear_counters");
    rebase_counters();
    wait_frames(8, 1000, "remap");
    check_counters("remap");

    // Core reset alone in frame lock while the far end goes on sending frames, with no PRBS. The map and the
    // failed flags come back from the slice side, no training runs, and the spare keeps carrying the failed wire.
    // A slice reset alone after that reloads the same map.
    wait_mid_frame();
    #(random_below(800));
    assert_core_reset();
    #(10000);
    release_resets(1, 0);
    check_restore(info[InfoFailed][18:0], info[InfoMap], info[InfoTrainingFailed][0], "core reset alone");
    rebase_counters();
    relock(4, 2000, "core reset alone");
    expect_locked("core reset alone");
    expect_register(RegStatus, 32'h1F, 32'h3, "STATUS after the core reset alone");
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, "CONTROL after the core reset alone");
    wait_core(TrainingCycles);
    expect_register(RegStatus, 32'h1F, 32'h3, "STATUS a training time after the core reset alone");
    expect_register(RegFailed, 32'hFFFF_FFFF, info[InfoFailed], "FAILED a training time after the core reset alone");
    expect_register(RegMap, 32'hFFFF_FFFF, info[InfoMap], "MAP a training time after the core reset alone");
    check_counters("core reset alone");
    wait_mid_frame();
    assert_slice_reset();
    #(10000);
    release_resets(0, 1);
    relock(4, 600, "slice reset after the core reset");
    expect_register(RegFailed, 32'hFFFF_FFFF, info[InfoFailed], "FAILED after the slice reset");
    expect_register(RegMap, 32'hFFFF_FFFF, info[InfoMap], "MAP after the slice reset");
    expect_register(RegWireLock, 32'hFFFF_FFFF, info[InfoWireLock], "WIRE_LOCK after the slice reset");
    wait_frames(4, 600, "slice reset after the core reset");
    check_counters("slice reset after the core reset");

    // a second set, trained from a power-on reset of both sides
    if ($value$plusargs("then_set=%s", next_set)) begin
      assert_core_reset();
      assert_slice_reset();
      u_far_end.stop();
      load_set(next_set);
      $display("set %s: %0d frames", next_set, frame_count);
      #(20000);
      u_far_end.restart();
      release_resets(1, 1);
      training_start_ps = core_release_ps;
      expect_reset_values({next_set, ": after the reset"});
      check_training(info[InfoFailed][18:0], info[InfoMap], info[InfoTrainingFailed][0], next_set);
      rebase_counters();
      relock(4, 20000, next_set);
      expect_locked(next_set);
      wait_frames(8, 1000, next_set);
      expect_register(RegWireLock, 32'hFFFF_FFFF, info[InfoWireLock], {next_set, ": WIRE_LOCK"});
      check_counters(next_set);
    end
  endtask

  // Slice resets swept over the cycles of a configuration transfer and of an elastic-buffer crossing.
  task automatic test_sweeps();
    int wire_a;
    int wire_b;
    int wire_now;
    u_far_end.spare_source = 7;
    set_fault(7, FaultStuck0);
    power_on(20000, 0);
    check_training(19'(1) << 7, 7, 0, "sweeps");
    rebase_counters();
    relock(4, 20000, "sweeps");

    // the reload after each reset carries the latest map, which alone gives clean frames
    write_and_wait(RegMap, 32'd7);
    write_and_wait(RegControl, MapOverride);
    wire_a = 12;
    wire_b = 7;
    wire_now = 7;
    for (int k = 0; k < 10; k++) begin
      int wire_next;
      wire_next = wire_now == wire_a ? wire_b : wire_a;
      wait_mid_frame();
      write_register(RegMap, 32'(wire_next));
      repeat (k) @(posedge clk_core);
      #(random_below(800));
      assert_slice_reset();
      clear_faults();
      u_far_end.spare_source = wire_next;
      set_fault(wire_next, FaultStuck0);
      #(10000);
      release_resets(0, 1);
      wire_now = wire_next;
      relock(2, 800, $sformatf("slice reset %0d cycles into a transfer", k));
      expect_register(RegMap, 32'hFFFF_FFFF, 32'(wire_now), "MAP after the sweep step");
    end

    // a marker at the pins, then the reset k cycles later
    for (int k = 0; k < 10; k++) begin
      wait_mid_frame();
      wait (u_far_end.newest_index % 64 == 0);
      repeat (k) @(posedge clk_core);
      #(random_below(800));
      assert_slice_reset();
      #(10000);
      release_resets(0, 1);
      relock(2, 800, $sformatf("slice reset %0d cycles into a crossing", k));
    end
    check_counters("sweeps");
  endtask

  task automatic test_config();
    u_far_end.spare_source = 5;
    power_on(20000, 0);
    check_training('0, NoMap, 0, "config");
    rebase_counters();
    relock(3, 20000, "config");

    // MAP without the override changes nothing
    write_and_wait(RegMap, 32'd5);
    expect_register(RegMap, 32'hFFFF_FFFF, NoMap, "MAP written without the override");
    wait_frames(2, 400, "MAP written without the override");

    // the override moves wire 5 onto the spare, which then carries the frames alone, with the lock kept
    change_map(RegControl, MapOverride, "override");
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd5, "MAP with the override");
    expect_register(RegControl, 32'hFFFF_FFFF, MapOverride, "CONTROL with the override");
    wait_frames(4, 800, "override");
    set_fault(5, FaultStuck1);
    wait_frames(4, 600, "override with wire 5 stuck");
    expect_lock_kept("override");
    check_counters("override");

    // Two writes in one transfer: the later wins, although the earlier may be carried first. Every wire is
    // locked, so the earlier map garbles a few words in mid-frame but keeps the lock, and the header that
    // follows is not checked.
    clear_faults();
    wait_frames(4, 600, "wire 5 repaired");
    expect_wire_lock(AllWires, "wire 5 repaired");
    sb_go_loose();
    wait_for_map_change("two writes");
    cfg_valid = 1'b1;
    cfg_addr = RegMap;
    cfg_wdata = 32'd12;
    @(negedge clk_core);
    cfg_wdata = 32'd5;
    @(negedge clk_core);
    cfg_valid = 1'b0;
    wait_busy_clear("two writes");
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd5, "MAP after two writes");
    settle(2, 2000, "two writes in one transfer");
    wait_frames(4, 600, "two writes in one transfer");
    expect_lock_kept("two writes in one transfer");
    check_counters("two writes in one transfer");

    // training through CONTROL.train, restarted while it runs
    clear_faults();
    write_and_wait(RegControl, 32'h0);
    expect_register(RegMap, 32'hFFFF_FFFF, NoMap, "MAP with the override cleared");
    set_fault(5, FaultNoisy);
    u_far_end.restart();
    sb_restart_stream();
    start_training("config training");
    wait_slice(1500);
    start_training("config training restarted");
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, "CONTROL after a train write");
    check_training(19'(1) << 5, 5, 0, "config training");
    rebase_counters();
    relock(3, 20000, "config training");
    check_counters("config training");

    // live PRBS check: one noisy mapped wire, map and FAILED left alone
    clear_faults();
    u_far_end.restart();
    sb_restart_stream();
    wait_slice(300);
    // wire 9 is stuck at 0 before the flags are cleared, so only its runs of zeros can set its flag
    set_fault(14, FaultNoisy);
    set_fault(9, FaultStuck0);
    write_and_wait(RegControl, PrbsLive);
    write_and_wait(RegControl, PrbsLive | ClearCounters);
    wait_slice(1200);
    expect_register(RegPrbsErrors, 32'hFFFF_FFFF, (32'h1 << 14) | (32'h1 << 9),
                    "PRBS_ERRORS with wire 14 noisy and wire 9 stuck at 0");
    expect_register(RegFailed, 32'hFFFF_FFFF, 32'h1 << 5, "FAILED after the live check");
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd5, "MAP after the live check");
    expect_register(RegControl, 32'hFFFF_FFFF, PrbsLive, "CONTROL in the live check");

    // every wire once with runs of zeros alone and once with mismatches alone
    for (int phase = 0; phase < 2; phase++) begin
      for (int w = 0; w < 19; w++) begin
        set_fault(w, w % 2 == phase ? FaultStuck0 : FaultNoisy);
      end
      wait_slice(20);
      write_and_wait(RegControl, PrbsLive | ClearCounters);
      wait_slice(600);
      expect_register(RegPrbsErrors, 32'hFFFF_FFFF, 32'(AllWires), "PRBS_ERRORS with every wire faulty");
    end
    write_and_wait(RegControl, 32'h0);
    clear_faults();
    write_and_wait(RegControl, ClearCounters);
    expect_register(RegPrbsErrors, 32'hFFFF_FFFF, 32'h0, "PRBS_ERRORS after clear_counters");
    expect_register(RegControl, 32'hFFFF_FFFF, 32'h0, "CONTROL after clear_counters");
    rebase_counters();
    relock(3, 8000, "after the live check");
    check_counters("config");

    // an override value of 18 to 30 means no remap, so the spare's own data stays unused
    write_and_wait(RegMap, 32'd25);
    change_map(RegControl, MapOverride, "override at 25");
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd25, "MAP with the override at 25");
    u_far_end.spare_source = -1;
    wait_frames(6, 800, "override at 25");
    expect_lock_kept("override at 25");
    check_counters("override at 25");
  endtask

  task automatic test_overflow();
    logic [31:0] first;
    logic [31:0] second;
    set_slice_ppm(0);
    power_on(20000, 0);
    check_training('0, NoMap, 0, "overflow");
    rebase_counters();
    relock(3, 20000, "overflow");

    // Far above the slice clock's rate and without skips the elastic buffer must fill. Two rates give two
    // counts, and the count must stand still once the clock is back at its rate.
    for (int phase = 0; phase < 2; phase++) begin
      u_far_end.skip_mode = SkipNone;
      set_slice_ppm(phase == 0 ? 30000 : 12000);
      sb_go_loose();
      overflow_expected = 1;
      read_register(RegOverflows, first);
      wait_slice(3000);
      read_register(RegOverflows, second);
      if (first[15:0] == second[15:0]) begin
        fail($sformatf("no elastic-buffer overflow counted with the slice clock %0d ppm fast", slc_ppm));
      end
      set_slice_ppm(-200);
      u_far_end.skip_mode = SkipVectors;
      wait_slice(200);
      settle(2, 3000, "after the overflow");
      wait_frames(6, 800, "after the overflow");
      read_register(RegOverflows, first);
      wait_frames(4, 600, "after the overflow");
      read_register(RegOverflows, second);
      if (first != second) begin
        fail("overflows still counted at the specified clock rate");
      end
    end
    check_counters("overflow");
  endtask

  // Reads WIRE_LOCK until done is set and gives the wires that were seen locked and then unlocked.
  task automatic watch_wire_lock(ref bit done, output logic [18:0] dropped);
    logic [31:0] value;
    logic [18:0] last;
    last = '0;
    dropped = '0;
    while (!done) begin
      read_register(RegWireLock, value);
      dropped |= last & ~value[18:0];
      last = value[18:0];
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    u_far_end.spare_source = 3;

    // both resets at their minimum length from a random state
    power_on(10000, 0);
    expect_reset_values("after the power-on reset");
    check_training('0, NoMap, 0, "random start");
    rebase_counters();
    relock(3, 20000, "random start");

    // slice reset alone in frame lock, minimum length, with writes until it ends and an access in the first cycle
    // after it
    wait_mid_frame();
    assert_slice_reset();
    release_with_access(0, slice_assert_ps + 10000, RegControl, PrbsLive, RegMap, RegMap, 32'd3, value);
    if (value != NoMap) begin
      fail($sformatf("MAP read in the first cycle after the slice reset gives %h", value));
    end
    relock(3, 800, "slice reset alone");
    expect_register(RegControl, 32'hFFFF_FFFF, PrbsLive, "CONTROL written while the slice reset ended");
    change_map(RegControl, MapOverride, "override written");
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd3, "MAP written in the first cycle after the slice reset");
    change_map(RegControl, 32'h0, "override cleared");
    wait_frames(2, 400, "override cleared");
    expect_lock_kept("override cleared");
    check_counters("slice reset alone");
    if (loss_min != 1) begin
      fail($sformatf("a slice reset in frame lock gave %0d lock losses at sts_lock", loss_min));
    end

    // Core reset alone, minimum length, while the far end keeps sending frames until its release, where it is
    // reset as well. The partition takes its results back from the slice side and does not train.
    wait_mid_frame();
    #(random_below(800));
    assert_core_reset();
    wait_core(2);
    write_register(RegMap, 32'd6);
    u_far_end.restart();
    release_with_access(1, core_assert_ps + 10000, RegControl, MapOverride | PrbsLive, RegControl, RegMap, 32'd3,
                        value);
    training_start_ps = core_release_ps;
    if (value != 0) begin
      fail($sformatf("CONTROL read in the first cycle after the core reset gives %h", value));
    end
    expect_reset_values("after the core reset alone");
    check_restore('0, NoMap, 0, "core reset alone");
    rebase_counters();
    write_and_wait(RegControl, MapOverride);
    expect_register(RegMap, 32'hFFFF_FFFF, 32'd3, "MAP written in the first cycle after the core reset");
    write_and_wait(RegControl, 32'h0);
    relock(3, 20000, "core reset alone");
    check_counters("core reset alone");

    // both resets together at their minimum length in mid-traffic
    wait_mid_frame();
    apply_reset(1, 1, 10000, 0, 1, 1000);
    training_start_ps = core_release_ps;
    expect_reset_values("after both resets");
    check_training('0, NoMap, 0, "both resets");
    rebase_counters();
    relock(3, 20000, "both resets");
    check_counters("both resets");

    // Payload that repeats in every frame: the skip pattern on data wire 3 and on DBI wire 16, then the marker
    // pattern on data wire 10 as well, then on every mapped wire, each in one payload word of its own. A slice
    // reset alone starts every hunt afresh, and the resets are placed so that the hunts start before and after
    // these words. A candidate holds only where most mapped wires see the marker pattern, so no wire locks on
    // these words, and each reset costs exactly its own lock loss. The marker fills are tried with a skip in
    // every gap, where a false candidate would fail before it locks anyway, and with sparse skips, where it
    // would otherwise lock and fail the slice alignment.
    //
    // Last, data wires 0 to 11 carry the marker pattern in payload word 40 as well, which most mapped wires
    // then see, so those wires take it as a candidate when their hunt starts before it. With a skip in every
    // gap that candidate misses its next marker and the hunt passes over the word after the miss. Without
    // skips it locks and the slice alignment fails once. Only the wires on that word hunt again, after their
    // own next marker, and wires 12 to 17, which never see it, keep their lock from the first marker on.
    for (int phase = 0; phase < 4; phase++) begin
      // the reset has flushed every word sent before the change when the payload changes
      wait_mid_frame();
      assert_slice_reset();
      #(10000);
      if (phase == 0) begin
        fill_payload(3, 20, 8'h1B);
        fill_payload(16, 33, 8'h1B);
      end else if (phase == 1) begin
        fill_payload(10, 40, 8'hE4);
      end else if (phase == 2) begin
        for (int w = 0; w < 18; w++) begin
          if (w != 10) begin
            fill_payload(w, 2 + (3 * w + 7) % 60, 8'hE4);
          end
        end
      end else begin
        for (int w = 0; w < 12; w++) begin
          fill_payload(w, 40, 8'hE4);
        end
      end
      u_far_end.skip_mode = SkipEveryGap;
      release_resets(0, 1);
      relock(3, 2000, "repeating payload");
      for (int start = phase; start < 64; start += phase == 1 ? 9 : phase == 3 ? 8 : 16) begin
        string what;
        case (phase)
          0:       u_far_end.skip_mode = SkipOtherGap;
          1:       u_far_end.skip_mode = start % 2 == 0 ? SkipSparse : SkipEveryGap;
          2:       u_far_end.skip_mode = start / 16 % 2 == 0 ? SkipSparse : SkipEveryGap;
          default: u_far_end.skip_mode = start / 8 % 2 == 0 ? SkipEveryGap : SkipNone;
        endcase
        what = $sformatf("repeating payload, %s, %s, slice reset at word %0d", phase == 0 ? "skip patterns"
                         : phase == 1 ? "marker pattern on wire 10" : phase == 2 ? "marker pattern on every wire"
                         : "marker pattern on wires 0 to 11 in one word", u_far_end.skip_mode == SkipSparse
                         ? "sparse skips" : u_far_end.skip_mode == SkipOtherGap ? "skips in every other gap"
                         : u_far_end.skip_mode == SkipNone ? "no skips" : "skips in every gap", start);
        rebase_counters();
        wait (u_far_end.newest_index % 64 == 63);
        wait (u_far_end.newest_index % 64 == start);
        assert_slice_reset();
        #(10000);
        release_resets(0, 1);
        if (phase == 3) begin
          logic [18:0] dropped;
          bit relocked;
          relocked = 0;
          fork
            begin
              relock(3, 2000, what);
              relocked = 1;
            end
            watch_wire_lock(relocked, dropped);
          join
          if ((dropped & 19'h3F000) != 0) begin
            fail($sformatf("%s: wires %h lost their lock before the slice locked", what, dropped & 19'h3F000));
          end
        end else begin
          relock(3, 2000, what);
        end
        $display("%s: %0d core cycles from the release to three frames forwarded", what,
                 (now_ps() - slice_release_ps) / core_period_ps);
        expect_locked(what);
        expect_wire_lock(AllWires, what);
        loss_max += int'(u_far_end.skip_mode == SkipNone);
        check_counters(what);
      end
    end
    u_far_end.skip_mode = SkipEveryGap;

    // A wire that loses its lock at a corrupted marker hunts at once and takes the next marker as its candidate.
    // Wire 15 carries a constant payload, so no false candidate delays it, and the next skip word is 14 frames
    // away, so forwarding must restart within five frames of the request: one to reach the corrupted marker,
    // three markers and one of margin.
    wait_mid_frame();
    assert_slice_reset();
    #(10000);
    for (int k = 2; k < 64; k++) begin
      fill_payload(15, k, 8'h00);
    end
    release_resets(0, 1);
    relock(3, 2000, "constant payload on wire 15");
    u_far_end.skip_mode = SkipSparse;
    rebase_counters();
    begin
      int skips;
      skips = u_far_end.skips_sent;
      wait (u_far_end.skips_sent != skips);
    end
    u_far_end.corrupt_left = 1;
    u_far_end.corrupt_marker_wire = 15;
    sb_allow_resync();
    relock(3, 5 * 64, "corrupted marker on wire 15");
    expect_wire_lock(AllWires, "corrupted marker on wire 15");
    check_counters("corrupted marker on wire 15");

    // In test mode the reset synchronizers pass the port straight through, so a write that the first edge after
    // the release samples is taken. Test mode changes only while the core side is in reset, and the far end is
    // silent.
    sb_go_loose();
    u_far_end.stop();
    wait_slice(200);
    assert_core_reset();
    wait_core(2);
    test_mode = 1'b1;
    #(10000);
    cfg_valid = 1'b1;
    cfg_addr = RegControl;
    cfg_wdata = PrbsLive;
    release_resets(1, 0);
    @(posedge clk_core);
    @(negedge clk_core);
    cfg_valid = 1'b0;
    expect_register(RegControl, 32'hFFFF_FFFF, PrbsLive, "CONTROL written in the first cycle of test mode");
    assert_core_reset();
    wait_core(2);
    test_mode = 1'b0;
    #(10000);
    release_resets(1, 0);
    expect_reset_values("after test mode");
  endtask

  // Core reset in each cycle of a configuration transfer that starts with a marker at the pins, so that the
  // same sweep crosses every cycle of an elastic-buffer crossing. The far end goes on sending frames, and each
  // reset must end with the trained map back in use and no training.
  task automatic test_core_sweep();
    power_on(10000, 0);
    check_training('0, NoMap, 0, "core sweep");
    relock(2, 20000, "core sweep");
    for (int k = 0; k < 9; k++) begin
      write_and_wait(RegMap, 32'd11);
      wait_mid_frame();
      wait (u_far_end.newest_index % 64 == 0);
      // a transfer that ends before the reset moves wire 11 onto the spare, which carries no copy of it
      sb_go_loose();
      write_register(RegControl, MapOverride | PrbsLive);
      repeat (k) @(posedge clk_core);
      #(random_below(800));
      assert_core_reset();
      #(10000);
      release_resets(1, 0);
      check_restore('0, NoMap, 0, $sformatf("core reset %0d cycles into a transfer", k));
      expect_reset_values($sformatf("core reset %0d cycles into a transfer", k));
      rebase_counters();
      relock(2, 2000, $sformatf("core reset %0d cycles into a transfer", k));
      expect_register(RegPrbsErrors, 32'hFFFF_FFFF, 32'h0, "PRBS_ERRORS after the core reset");
      check_counters($sformatf("core reset %0d cycles into a transfer", k));
    end

    // Core reset alone ending in each half clk_slc cycle around a marker's way through the slice pipeline: its
    // third clk_core edge after the release falls from 6 cycles before the marker reaches the pins to 12 cycles
    // after. The frames have no skip words, so the marker comes 28 words after word 36. The scoreboard fails any
    // word sampled at the pins before that edge that is forwarded after it.
    u_far_end.skip_mode = SkipNone;
    for (int k = -12; k <= 24; k++) begin
      string what;
      longint marker_ps;
      longint end_ps;
      longint release_ps;
      wait_mid_frame();
      wait (u_far_end.newest_index % 64 == 36);
      marker_ps = slc_last_rise_ps + longint'(28.0 * slc_period_ps);
      #(1 + random_below(200));
      assert_core_reset();
      end_ps = marker_ps + longint'(real'(k) * slc_period_ps / 2.0);
      end_ps = (end_ps - core_period_ps / 2 + core_period_ps - 1) / core_period_ps * core_period_ps
               + core_period_ps / 2;
      what = $sformatf("core reset ending %0d ps after a marker at the pins", end_ps - marker_ps);
      release_ps = end_ps - 3 * core_period_ps + core_period_ps / 4;
      if (release_ps < core_assert_ps + 10000) begin
        fail($sformatf("%s: the release would come %0d ps after the assertion", what, release_ps - core_assert_ps));
      end
      #(release_ps - now_ps());
      release_resets(1, 0);
      check_restore('0, NoMap, 0, what);
      if (core_end_ps != end_ps) begin
        fail($sformatf("%s: the core reset ended at %0d ps, not at %0d ps", what, core_end_ps, end_ps));
      end
      rebase_counters();
      relock(2, 2000, what);
      check_counters(what);
    end
  endtask

  // MAIN
  initial begin
    longint limit_ps;
    failed = 0;
    failures = 0;
    arm_pending = 0;
    keep_going = $test$plusargs("keep_going");
    armed = 0;
    core_period_ps = 0;
    slc_period_ps = 0.0;
    rst_core_n = 1;
    rst_slc_n = 1;
    cfg_valid = 0;
    cfg_addr = '0;
    cfg_wdata = '0;
    cfg_rsel = RegStatus;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    core_assert_ps = -1;
    core_release_ps = -1;
    slice_assert_ps = -1;
    slice_release_ps = -1;
    core_reset_edges = 0;
    slice_reset_edges = 0;
    core_run_edges = 0;
    slice_run_edges = 0;
    sb_state = Hunt;
    sb_next = 0;
    sb_last = -1;
    sb_epoch = 0;
    sb_run_start = 0;
    sb_resync_ok = 0;
    sb_loose = 0;
    sb_after_core_reset = 0;
    sb_words = 0;
    sb_frames = 0;
    sb_resyncs = 0;
    sb_disturbed_at = 0;
    resync_at_index = -1;
    far_restart_ps = -1;
    sb_ignored = 0;
    sb_min_latency = 1000;
    sb_max_latency = 0;
    sb_measure_latency = 0;
    error_pulses = 0;
    lock_falls = 0;
    previous_lock = 0;
    busy_write_edge = -1;
    busy_edges = 0;
    previous_cfg_valid = 0;
    busy_shortest = 1000;
    busy_longest = 0;
    core_end_ps = -1;
    slice_end_ps = -1;
    slice_own_edges = 0;
    hidden_crc = 0;
    hidden_sequence = 0;
    map_change_falls = 0;
    eb_words = 0;
    base_crc = 0;
    base_sequence = 0;
    base_losses = 0;
    base_overflows = 0;
    base_pulses = 0;
    clear_expectations();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("set=%s", set_name)) begin
      set_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ppm=%d", slc_ppm)) begin
      slc_ppm = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.888;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    u_far_end.reset_controls(seed);

    load_set(set_name);

    core_period_ps = longint'(period_ns * 1000.0);
    set_slice_ppm(slc_ppm);
    $display("test %s, set %s: %0d frames, clk_core %0d ps, clk_slc %0d ppm", test_name, set_name, frame_count,
             core_period_ps, slc_ppm);

    // WATCHDOG
    // The cut trainings of core_sweep take about 830 us, every other run less than 400 us.
    limit_ps = test_name == "core_sweep" ? 1_200_000_000 : 400_000_000;
    fork
      begin
        #(limit_ps);
        fail("watchdog: the run did not end in time");
      end
    join_none

    case (test_name)
      "basic":        test_basic();
      "lags":         test_lags();
      "faults_early": test_faults(-2000, 5, FaultStuck0, 16, FaultStuck1, FaultNoisy);
      "faults_late":  test_faults(2000, 12, FaultNoisy, 17, FaultStuck0, FaultStuck1);
      "faults_mixed": test_faults_mixed();
      "errors":       test_errors();
      "remap":        test_remap();
      "sweeps":       test_sweeps();
      "config":       test_config();
      "overflow": begin
        test_overflow();
        test_overflow_drops();
      end
      "resets":       test_resets();
      "core_sweep": begin
        test_core_sweep();
        test_training_cut_short();
      end
      default:        fail({"unknown test ", test_name});
    endcase
    test_alignment();

    if (sb_words == 0) begin
      fail("no word was forwarded");
    end
    $display("%0d words and %0d whole frames compared, %0d restarts, %0d words not compared, %0d error pulses",
             sb_words, sb_frames, sb_resyncs, sb_ignored, error_pulses);
    if (busy_longest > 0) begin
      $display("configuration transfers: sts_busy first seen low %0d to %0d edges after the write", busy_shortest,
               busy_longest);
    end
    if (test_name == "basic") begin
      $display("latency %0d to %0d core cycles", sb_min_latency, sb_max_latency);
      $display("FIGURE latency_cycles %0d", sb_min_latency);
    end
    if (failed) begin
      $display("BENCH FAIL %0d checks failed", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // OVERFLOW, TRAINING AND ALIGNMENT CASES
  `include "slice_overflow_cases.svh"
  `include "slice_training_cases.svh"
  `include "slice_align_cases.svh"

endmodule
