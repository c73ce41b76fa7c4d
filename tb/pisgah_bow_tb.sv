module pisgah_bow_tb;

  // SIZES
  localparam int MAX_WORDS = 61440;        // stimulus words per slice
  localparam int MAX_FWD = 40960;          // expected forwarded words
  localparam int MAX_FRAMES = 800;
  localparam int MAX_SEGMENTS = 3;
  localparam int MAX_READS = 160;
  localparam int MAX_LOG = 65536;
  localparam int MAX_FILE_READS = 64;
  localparam int TRAIN_WORDS = 4352;
  localparam int HUNT_SPAN = 8192;
  localparam int PENDING = 16;
  localparam int RESET_BLOCKS = 12;        // data blocks in flight at a core reset
  localparam int TEST_MARKER_CYCLES = 3;   // six with the serial reset synchronizer
  localparam int MAX_PRINTED = 40;

  // FORMATS
  localparam logic [151:0] MARKER_WORD = {19{8'hE4}};
  localparam logic [151:0] SKIP_WORD = {19{8'h1B}};
  localparam logic [63:0] MARKER_LANE = {8{8'hE4}};
  localparam logic [511:0] MARKER_ALIGNED = {64{8'hE4}};
  localparam logic [63:0] IDLE_BLOCK = 64'h0000_0000_0000_001E;
  localparam logic [47:0] LANE_MARKER_PREFIX = 48'hB53A_5CA3_C59D;
  localparam logic [63:0] LATE_BITS = 64'hFC00_0000_0000_0000;   // bits 58 to 63 of a block
  localparam int SYNC = 1;
  localparam int HUNT = 2;
  localparam int DATA = 0;
  localparam int IDLE = 1;
  localparam int LANE_MARKER = 2;
  localparam int BAD = 3;

  // TOP REGISTERS
  localparam int TOP_CONTROL = 'h001;
  localparam int STATUS_SELECT = 'h002;
  localparam int TOP_STATUS = 'h003;
  localparam int ERROR_FLAGS = 'h004;
  localparam int DESKEW_ERRORS = 'h005;
  localparam int CONFIG_CRC_ERRORS = 'h006;
  localparam int CONFIG_DROPPED = 'h007;
  localparam int LANE_DROPPED = 'h008;
  localparam int SCRATCH = 'h009;
  localparam int CONFIG_WRITES = 'h00A;

  // PARTITION REGISTERS
  localparam int CONTROL = 'h0;
  localparam int MAP = 'h1;
  localparam int STATUS = 'h2;
  localparam int FAILED = 'h3;
  localparam int CRC_ERRORS = 'h4;
  localparam int SEQUENCE_ERRORS = 'h5;
  localparam int LOCK_LOSSES = 'h6;
  localparam int OVERFLOWS = 'h7;
  localparam int PRBS_ERRORS = 'h8;
  localparam int WIRE_LOCK = 'h9;

  localparam logic [31:0] STATUS_RUNNING = 32'h0000_001F;   // four locks and aligned
  localparam logic [31:0] SLICE_RUNNING = 32'h0000_0003;    // lock and training done

  // DUT
  logic clk_core = 1'b0;
  logic clk_ser = 1'b0;
  logic clk_test = 1'b0;
  logic test_mode = 1'b0;                  // static, set before the clocks start
  logic clk_slc [4] = '{default: 1'b0};
  logic rst_core_n = 1'b1;
  logic rst_ser_n = 1'b1;
  logic rst_slc_n [4] = '{default: 1'b1};
  logic [151:0] slc_data [4] = '{default: '0};
  logic [63:0] ln_data [8];
  logic [1:0] ln_hdr [8];
  logic [31:0] st_data;
  logic [3:0] st_lock;
  logic st_aligned;
  logic st_error;
  logic [19:0] scan_out;

  pisgah_bow dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_slc0   (clk_slc[0]),
    .clk_slc1   (clk_slc[1]),
    .clk_slc2   (clk_slc[2]),
    .clk_slc3   (clk_slc[3]),
    .rst_slc0_n (rst_slc_n[0]),
    .rst_slc1_n (rst_slc_n[1]),
    .rst_slc2_n (rst_slc_n[2]),
    .rst_slc3_n (rst_slc_n[3]),
    .slc0_data  (slc_data[0]),
    .slc1_data  (slc_data[1]),
    .slc2_data  (slc_data[2]),
    .slc3_data  (slc_data[3]),
    .clk_ser    (clk_ser),
    .rst_ser_n  (rst_ser_n),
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
    .clk_test   (clk_test),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (20'h0),
    .scan_out   (scan_out)
  );

  // LOOP BOUNDS
  // Set-up loops take their bounds from variables, because Verilator unrolls loops with constant bounds and the
  // inlined, unrolled set-up code would take gcc far too long to compile.
  int slice_count = 4;
  int wire_count = 19;
  int lane_count = 8;
  int payload_count = 62;
  int frame_words = 64;
  int packet_bits = 48;
  int word_bits = 128;
  int sweep_count = 12;
  int trial_count = 10;

  // VERDICT
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED) begin
      $display("[%0.3f ns] ERROR %s", $realtime, message);
    end
    if (errors == MAX_PRINTED + 1) begin
      $display("[%0.3f ns] further errors are counted but not printed", $realtime);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // RANDOM NUMBERS
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // CLOCKS
  bit clocks_on = 1'b0;
  real core_period = 1.0 / 1.125;           // 1.125 GHz, which the constraints round to 0.888 ns
  real ser_period = 0.8333333;
  real slice_period [4];
  real slice_phase [4];
  real core_phase = 0.1;
  real ser_phase = 0.3;
  real test_period = 5.0;                  // 200 MHz
  real test_phase = 0.45;

  function automatic void set_slice_clock(int s, real ppm, real phase);
    slice_period[s] = 1.0 / 1.125 / (1.0 + ppm * 1.0e-6);
    slice_phase[s] = phase;
  endfunction

  initial begin : core_clock
    real edge_at;
    wait (clocks_on);
    edge_at = $realtime + core_phase;
    forever begin
      #(edge_at - $realtime);
      clk_core = ~clk_core;
      edge_at = edge_at + core_period / 2.0;
    end
  end

  bit ser_stopped = 1'b0;                  // clk_ser held low

  initial begin : ser_clock
    real edge_at;
    wait (clocks_on);
    edge_at = $realtime + ser_phase;
    forever begin
      #(edge_at - $realtime);
      if (ser_stopped && !clk_ser) begin
        wait (!ser_stopped);
        edge_at = $realtime;
      end
      clk_ser = ~clk_ser;
      edge_at = edge_at + ser_period / 2.0;
    end
  end

  // In test mode every register runs on clk_test while the functional clocks keep running, so that a test mux
  // that passes or mixes in its functional clock shows on the lanes.
  initial begin : test_clock
    real edge_at;
    wait (clocks_on && test_mode);
    edge_at = $realtime + test_phase;
    forever begin
      #(edge_at - $realtime);
      clk_test = ~clk_test;
      edge_at = edge_at + test_period / 2.0;
    end
  end

  // one cycle of the clock that the core domain runs on
  task automatic core_tick();
    if (test_mode) begin
      @(posedge clk_test);
    end else begin
      @(posedge clk_core);
    end
  endtask

  // STIMULUS STORE
  logic [151:0] stream [4][MAX_WORDS];
  int stream_length [4];
  logic [511:0] expected [MAX_FWD];
  int expected_length = 0;
  int lag_words [4] = '{default: 0};
  int wire_lag [4][19];
  int gap_skips = 0;                       // skip words in every gap between frames
  int stuck_wire [4] = '{default: -1};
  int spare_copy [4] = '{default: -1};

  // FAR ENDS
  int sent [4] = '{default: 0};
  bit far_on [4] = '{default: 1'b0};
  longint nonskip_sent [4] = '{default: 0};
  logic [23:0] wire_history [4][19];

  function automatic void drive_slice(int s);
    logic [151:0] word;
    logic [151:0] line;
    word = '0;
    if (far_on[s]) begin
      word = (sent[s] < stream_length[s]) ? stream[s][sent[s]] : SKIP_WORD;
      if (word != SKIP_WORD) begin
        nonskip_sent[s]++;
      end
      sent[s]++;
    end
    for (int w = 0; w < 19; w++) begin
      wire_history[s][w] = {wire_history[s][w][15:0], word[8*w +: 8]};
      line[8*w +: 8] = 8'(wire_history[s][w] >> wire_lag[s][w]);
    end
    if (stuck_wire[s] >= 0) begin
      line[8*stuck_wire[s] +: 8] = 8'h00;
    end
    slc_data[s] = line;
  endfunction

  for (genvar s = 0; s < 4; s++) begin : slice_side
    initial begin
      real edge_at;
      wait (clocks_on);
      edge_at = $realtime + slice_phase[s];
      forever begin
        #(edge_at - $realtime);
        clk_slc[s] = ~clk_slc[s];
        edge_at = edge_at + slice_period[s] / 2.0;
      end
    end

    always @(negedge clk_slc[s]) begin
      if (!test_mode) begin
        drive_slice(s);
      end
    end

    always @(negedge clk_test) begin
      if (test_mode) begin
        drive_slice(s);
      end
    end
  end

  // CRC
  function automatic logic [15:0] crc_bits(logic [15:0] start, logic [127:0] data, int count);
    logic [15:0] crc;
    logic feedback;
    crc = start;
    for (int i = count - 1; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) begin
        crc = crc ^ 16'h1021;
      end
    end
    return crc;
  endfunction

  function automatic logic [63:0] packet(int address, logic [31:0] data);
    logic [47:0] fields;
    fields = {address[15:0], data};
    return {fields, crc_bits(16'hFFFF, {80'h0, fields}, packet_bits)};
  endfunction

  function automatic bit packet_counted(logic [63:0] value);
    return value[63:48] != 16'h0 && crc_bits(16'hFFFF, {80'h0, value[63:16]}, packet_bits) == value[15:0];
  endfunction

  function automatic int partition_address(int s, int register);
    return ((1 + s) << 8) | register;
  endfunction

  // FRAME PLAN
  int frame_count = 0;
  bit frame_config [MAX_FRAMES];
  int extra_skips [MAX_FRAMES][4];
  bit crc_flip [MAX_FRAMES][4];
  int sequence_jump [MAX_FRAMES][4];
  int skip_flip [MAX_FRAMES][4];           // bit flipped in the first skip word ahead of the frame, or -1
  logic [63:0] packets [MAX_FRAMES][62];
  int packet_count [MAX_FRAMES];
  int segment_count = 0;
  int segment_first [MAX_SEGMENTS];

  // positions after the build
  int frame_position [MAX_FRAMES][4];
  int frame_forwarded [MAX_FRAMES];
  int segment_position [MAX_SEGMENTS][4];
  int segment_forwarded [MAX_SEGMENTS];

  function automatic void add_segment();
    segment_first[segment_count] = frame_count;
    segment_count++;
  endfunction

  function automatic int add_frame(bit is_config);
    int f;
    f = frame_count;
    if (f >= MAX_FRAMES) begin
      fail("frame plan too long");
      return MAX_FRAMES - 1;
    end
    frame_config[f] = is_config;
    packet_count[f] = 0;
    for (int s = 0; s < slice_count; s++) begin
      extra_skips[f][s] = 0;
      crc_flip[f][s] = 1'b0;
      sequence_jump[f][s] = 0;
      skip_flip[f][s] = -1;
    end
    frame_count++;
    return f;
  endfunction

  function automatic int add_data(int count);
    int first;
    first = frame_count;
    for (int i = 0; i < count; i++) begin
      void'(add_frame(1'b0));
    end
    return first;
  endfunction

  function automatic int add_config();
    return add_frame(1'b1);
  endfunction

  // PACKET REQUESTS
  // Requests are listed while a run is planned and turned into packets by the build.
  localparam int OP_WRITE = 0;
  localparam int OP_RAW = 1;
  localparam int OP_NOP = 2;
  localparam int OP_PAD = 3;
  localparam int OP_READ = 4;
  localparam int OP_PLAIN = 5;
  localparam int OP_DONE = 6;
  localparam int MAX_OPS = 2048;

  int op_count = 0;
  int op_frame [MAX_OPS];
  int op_kind [MAX_OPS];
  int op_address [MAX_OPS];
  logic [63:0] op_data [MAX_OPS];
  int op_read [MAX_OPS];

  function automatic void add_op(int f, int kind, int address, logic [63:0] data, int r);
    if (op_count >= MAX_OPS) begin
      fail("too many packet requests");
      return;
    end
    op_frame[op_count] = f;
    op_kind[op_count] = kind;
    op_address[op_count] = address;
    op_data[op_count] = data;
    op_read[op_count] = r;
    op_count++;
  endfunction

  function automatic void cfg_write(int f, int address, logic [31:0] data);
    add_op(f, OP_WRITE, address, 64'(data), -1);
  endfunction

  function automatic void cfg_bad_crc(int f, int address, logic [31:0] data);
    add_op(f, OP_RAW, address, 64'(data), -1);
  endfunction

  function automatic void cfg_nop(int f, int count);
    add_op(f, OP_NOP, 0, 64'(count), -1);
  endfunction

  function automatic void cfg_pad(int f, int index);
    add_op(f, OP_PAD, 0, 64'(index), -1);
  endfunction

  // READS AND THEIR RULES
  localparam int R_NONE = 0;
  localparam int R_EXACT = 1;
  localparam int R_NONZERO = 2;
  localparam int R_AT_MOST = 3;
  localparam int R_AT_LEAST = 4;
  localparam int R_WRITES = 5;
  localparam int R_SAME = 6;
  localparam int R_GAP = 7;
  localparam int R_TRIAL = 8;
  localparam int R_NOTE = 9;
  localparam int R_KEPT_WRITES = 10;

  int read_count = 0;
  int read_address [MAX_READS];
  int read_frame [MAX_READS];
  bit read_plain [MAX_READS];
  logic [31:0] read_token [MAX_READS];
  int read_settle [MAX_READS];
  int read_writes [MAX_READS];
  int read_rule [MAX_READS];
  logic [31:0] read_expect [MAX_READS];
  logic [31:0] read_mask [MAX_READS];
  int read_reference [MAX_READS];
  int read_a [MAX_READS];
  int read_b [MAX_READS];
  logic [31:0] read_value [MAX_READS];
  int frame_first_read [MAX_FRAMES];
  int frame_reads [MAX_FRAMES];
  logic [31:0] frame_end_token [MAX_FRAMES];
  bit frame_reads_open [MAX_FRAMES];
  logic [31:0] next_token = 32'hC0DE_0001;

  function automatic int add_read(int f, int address, bit plain, int rule, logic [31:0] value);
    int r;
    r = read_count;
    if (r >= MAX_READS) begin
      fail("too many reads");
      return MAX_READS - 1;
    end
    read_count++;
    if (frame_reads[f] == 0) begin
      frame_first_read[f] = r;
    end
    if (plain && frame_reads[f] != 0) begin
      fail("a plain read must come first in its frame");
    end
    frame_reads[f]++;
    frame_reads_open[f] = 1'b1;
    read_address[r] = address;
    read_frame[r] = f;
    read_plain[r] = plain;
    read_rule[r] = rule;
    read_expect[r] = value;
    read_mask[r] = 32'hFFFF_FFFF;
    read_reference[r] = -1;
    read_a[r] = 0;
    read_b[r] = 0;
    read_token[r] = 32'h0;
    if (!plain) begin
      read_token[r] = next_token;
      next_token++;
    end
    add_op(f, plain ? OP_PLAIN : OP_READ, address, 64'h0, r);
    return r;
  endfunction

  // A read shows the register between two tokens that SCRATCH carries onto st_data, so that each value is
  // told apart from its neighbours even when they are equal.
  function automatic int cfg_read(int f, int address, logic [31:0] value);
    return add_read(f, address, 1'b0, R_EXACT, value);
  endfunction

  function automatic int cfg_check(int f, int address, int rule, logic [31:0] value);
    return add_read(f, address, 1'b0, rule, value);
  endfunction

  // A plain read comes first in its frame and shows a register without writing SCRATCH before it.
  function automatic int cfg_read_plain(int f, int address, logic [31:0] value);
    return add_read(f, address, 1'b1, R_EXACT, value);
  endfunction

  function automatic void cfg_reads_done(int f);
    frame_end_token[f] = next_token;
    next_token++;
    frame_reads_open[f] = 1'b0;
    add_op(f, OP_DONE, 0, 64'h0, -1);
  endfunction

  // PACKET BUILD
  function automatic int put_packet(int f, logic [63:0] value);
    if (packet_count[f] >= payload_count) begin
      fail($sformatf("configuration frame %0d holds more than 62 packets", f));
      return payload_count - 1;
    end
    packets[f][packet_count[f]] = value;
    packet_count[f]++;
    return packet_count[f] - 1;
  endfunction

  function automatic void build_packets();
    int f;
    int r;
    int index;
    for (int i = 0; i < op_count; i++) begin
      f = op_frame[i];
      r = op_read[i];
      case (op_kind[i])
        OP_WRITE: void'(put_packet(f, packet(op_address[i], op_data[i][31:0])));
        OP_RAW: void'(put_packet(f, packet(op_address[i], op_data[i][31:0]) ^ 64'h1));
        OP_NOP: begin
          for (int n = 0; n < int'(op_data[i]); n++) begin
            void'(put_packet(f, packet(0, random32())));
          end
        end
        OP_PAD: begin
          while (packet_count[f] < int'(op_data[i])) begin
            void'(put_packet(f, packet(0, random32())));
          end
        end
        OP_READ, OP_PLAIN: begin
          if (op_kind[i] == OP_READ) begin
            void'(put_packet(f, packet(SCRATCH, read_token[r])));
            void'(put_packet(f, packet(0, random32())));
            void'(put_packet(f, packet(STATUS_SELECT, SCRATCH)));
            void'(put_packet(f, packet(0, random32())));
            void'(put_packet(f, packet(0, random32())));
          end
          index = put_packet(f, packet(STATUS_SELECT, op_address[i]));
          read_settle[r] = index + 4;
          for (int n = 0; n < 3; n++) begin
            void'(put_packet(f, packet(0, random32())));
          end
        end
        OP_DONE: begin
          void'(put_packet(f, packet(SCRATCH, frame_end_token[f])));
          void'(put_packet(f, packet(0, random32())));
          void'(put_packet(f, packet(STATUS_SELECT, SCRATCH)));
          void'(put_packet(f, packet(0, random32())));
          void'(put_packet(f, packet(0, random32())));
          void'(put_packet(f, packet(STATUS_SELECT, TOP_STATUS)));
        end
        default: fail("unknown packet request");
      endcase
    end
    for (int g = 0; g < frame_count; g++) begin
      if (frame_config[g]) begin
        if (frame_reads_open[g]) begin
          fail($sformatf("frame %0d has reads without their closing token", g));
        end
        while (packet_count[g] < payload_count) begin
          void'(put_packet(g, packet(0, random32())));
        end
      end
    end
  endfunction

  // expected CONFIG_WRITES at each read, counting every packet with a good CRC and a nonzero address
  function automatic void count_writes();
    int count;
    int last;
    logic [63:0] value;
    for (int g = 0; g < segment_count; g++) begin
      count = 0;
      last = (g + 1 < segment_count) ? segment_first[g + 1] : frame_count;
      for (int f = segment_first[g]; f < last; f++) begin
        if (!frame_config[f]) begin
          continue;
        end
        for (int i = 0; i < payload_count; i++) begin
          value = packets[f][i];
          if (packet_counted(value)) begin
            count++;
          end
          if (packet_counted(value) && value[63:48] == 16'(TOP_CONTROL) && value[17]) begin
            count = 0;
          end
          for (int r = 0; r < read_count; r++) begin
            if (read_frame[r] == f && read_settle[r] == i) begin
              read_writes[r] = count;
            end
          end
        end
      end
    end
  endfunction

  // STREAM BUILD
  logic [14:0] prbs [4][19];

  function automatic logic [7:0] prbs_byte(int s, int w);
    logic [7:0] value;
    logic next_bit;
    for (int i = 7; i >= 0; i--) begin
      next_bit = prbs[s][w][14] ^ prbs[s][w][13];
      prbs[s][w] = {prbs[s][w][13:0], next_bit};
      value[i] = next_bit;
    end
    return value;
  endfunction

  function automatic void put_word(int s, logic [151:0] word);
    if (stream_length[s] >= MAX_WORDS) begin
      fail("stimulus longer than the store");
      return;
    end
    stream[s][stream_length[s]] = word;
    stream_length[s]++;
  endfunction

  function automatic logic [151:0] to_wires(int s, logic [127:0] logical);
    logic [7:0] low;
    logic [7:0] high;
    logic [151:0] word;
    low = 8'(random32());
    high = 8'(random32());
    for (int w = 0; w < wire_count - 3; w++) begin
      word[8*w +: 8] = logical[8*w +: 8] ^ (w < 8 ? low : high);
    end
    word[135:128] = low;
    word[143:136] = high;
    word[151:144] = (spare_copy[s] >= 0) ? word[8*spare_copy[s] +: 8] : 8'(random32());
    return word;
  endfunction

  function automatic void build_streams();
    logic [127:0] words [4][64];
    logic [15:0] last_crc [4];
    logic [7:0] last_sequence [4];
    logic [151:0] word;
    logic [15:0] running;
    int last;
    int k;
    for (int s = 0; s < slice_count; s++) begin
      stream_length[s] = 0;
    end
    expected_length = 0;
    build_packets();
    for (int g = 0; g < segment_count; g++) begin
      last = (g + 1 < segment_count) ? segment_first[g + 1] : frame_count;
      for (int s = 0; s < slice_count; s++) begin
        segment_position[g][s] = stream_length[s];
        for (int i = 0; i < lag_words[s]; i++) begin
          put_word(s, '0);
        end
        for (int w = 0; w < wire_count; w++) begin
          prbs[s][w] = 15'(random32()) | 15'h1;
        end
        for (int i = 0; i < TRAIN_WORDS; i++) begin
          for (int w = 0; w < wire_count; w++) begin
            word[8*w +: 8] = prbs_byte(s, w);
          end
          put_word(s, word);
        end
        last_crc[s] = 16'(random32());
        last_sequence[s] = 8'(random32());
      end
      segment_forwarded[g] = expected_length;
      for (int f = segment_first[g]; f < last; f++) begin
        k = f - segment_first[g];

        // frame contents
        for (int s = 0; s < slice_count; s++) begin
          words[s][0] = MARKER_ALIGNED[127:0];
          if (frame_config[f]) begin
            words[s][1] = {random32(), random32(), random32(), 24'(random32()), 7'h0, 1'b1};
            for (int i = 0; i < payload_count; i++) begin
              words[s][2 + i] = random128();
              if (s == 0) begin
                words[s][2 + i][63:0] = packets[f][i];
              end
            end
          end else begin
            last_sequence[s] = last_sequence[s] + 8'd1 + 8'(sequence_jump[f][s]);
            words[s][1] = {random32(), random32(), random32(),
                           last_crc[s] ^ (crc_flip[f][s] ? 16'h8001 : 16'h0000), last_sequence[s], 7'h0, 1'b0};
            running = 16'hFFFF;
            for (int i = 0; i < payload_count; i++) begin
              words[s][2 + i] = random128();
              running = crc_bits(running, words[s][2 + i], word_bits);
            end
            last_crc[s] = running;
          end
        end

        // slice words with skips ahead of the frame
        for (int s = 0; s < slice_count; s++) begin
          for (int i = 0; i < ((k % 15 == 0) ? 1 : 0) + extra_skips[f][s] + gap_skips; i++) begin
            if (i == 0 && skip_flip[f][s] >= 0) begin
              put_word(s, SKIP_WORD ^ (152'(1) << skip_flip[f][s]));
            end else begin
              put_word(s, SKIP_WORD);
            end
          end
          frame_position[f][s] = stream_length[s];
          put_word(s, MARKER_WORD);
          for (int i = 1; i < frame_words; i++) begin
            put_word(s, to_wires(s, words[s][i]));
          end
        end

        // forwarded words
        frame_forwarded[f] = -1;
        if (!frame_config[f]) begin
          frame_forwarded[f] = expected_length;
          for (int i = 0; i < frame_words; i++) begin
            if (expected_length < MAX_FWD) begin
              expected[expected_length] = {words[3][i], words[2][i], words[1][i], words[0][i]};
              expected_length++;
            end else begin
              fail("expected words longer than the store");
            end
          end
        end
      end
    end
    count_writes();
    note($sformatf("%0d frames in %0d segments, %0d stimulus words per slice, %0d forwarded words, %0d reads",
                   frame_count, segment_count, stream_length[0], expected_length, read_count));
  endfunction

  // VECTOR FILES
  logic [151:0] file_words [MAX_WORDS];
  logic [31:0] file_info [16 + 4 * MAX_FILE_READS];
  int file_read_count = 0;
  int realign_count = 0;
  int realign_line [4];

  // lines of slice 0 whose configuration packet asks for a realignment
  function automatic void find_realigns(int first, int count);
    int line;
    logic [151:0] word;
    logic [63:0] value;
    line = first;
    while (line + 3 < count && realign_count < 4) begin
      word = file_words[line];
      if (word == SKIP_WORD) begin
        line++;
        continue;
      end
      if (word != MARKER_WORD) begin
        return;
      end
      if ((file_words[line + 1][0] ^ file_words[line + 1][128]) == 1'b1) begin
        for (int i = 0; i < payload_count; i++) begin
          word = file_words[line + 2 + i];
          for (int w = 0; w < 8; w++) begin
            value[8*w +: 8] = word[8*w +: 8] ^ word[135:128];
          end
          if (packet_counted(value) && value[63:48] == 16'(TOP_CONTROL) && value[16]) begin
            realign_line[realign_count] = line + 2 + i;
            realign_count++;
          end
        end
      end
      line += frame_words;
    end
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 8 && line.substr(0, 1) != "//") begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic void load_set(string name);
    string folder;
    string path;
    int count;
    folder = "tests/cases/top/";
    for (int i = 0; i < 16 + 4 * MAX_FILE_READS; i++) begin
      file_info[i] = 32'h0;
    end
    path = {folder, name, ".info.hex"};
    if (count_lines(path) == 0) begin
      return;
    end
    $readmemh(path, file_info);
    for (int s = 0; s < slice_count; s++) begin
      path = $sformatf("%s%s.s%0d.stim.hex", folder, name, s);
      count = count_lines(path);
      if (count != int'(file_info[0]) || lag_words[s] + count > MAX_WORDS) begin
        fail($sformatf("%s holds %0d words, the figures say %0d", path, count, file_info[0]));
        return;
      end
      $readmemh(path, file_words, 0, count - 1);
      stream_length[s] = 0;
      for (int i = 0; i < lag_words[s]; i++) begin
        put_word(s, '0);
      end
      for (int i = 0; i < count; i++) begin
        put_word(s, file_words[i]);
      end
      segment_position[0][s] = 0;
      if (s == 0) begin
        find_realigns(int'(file_info[2]), count);
      end
    end
    path = {folder, name, ".fwd.hex"};
    count = count_lines(path);
    if (count != int'(file_info[1]) || count > MAX_FWD) begin
      fail($sformatf("%s holds %0d words, the figures say %0d", path, count, file_info[1]));
      return;
    end
    $readmemh(path, expected, 0, count - 1);
    expected_length = count;
    segment_count = 1;
    segment_forwarded[0] = 0;
    file_read_count = int'(file_info[10]);
    if (file_read_count > MAX_FILE_READS) begin
      fail("vector set holds more reads than the bench takes");
      file_read_count = MAX_FILE_READS;
    end
    note($sformatf("set %s: %0d stimulus words per slice, %0d forwarded words, %0d reads, model starts at word %0d",
                   name, file_info[0], count, file_read_count, file_info[5]));
  endfunction

  // STATUS MONITOR
  localparam int READ_MARGIN = 100;        // core cycles from the end of a frame to the check of its reads

  longint core_cycles = 0;
  logic [31:0] status_log [MAX_LOG];
  int status_count = 0;
  bit watch_error_clear = 1'b0;
  bit watch_running = 1'b0;
  logic [31:0] watch_status_mask = 32'h0;
  logic [31:0] watch_status_value = 32'h0;
  int next_check = 0;
  longint frame_done_at [MAX_FRAMES];
  int gap_total = 0;
  logic [31:0] trial_current [4] = '{default: 32'h0};
  int trial_dropped = 0;

  function automatic int find_logged(logic [31:0] value, int from);
    for (int i = from; i < status_count; i++) begin
      if (status_log[i] == value) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic string register_name(int address);
    return $sformatf("register 0x%03x", address);
  endfunction

  function automatic logic [31:0] read_result(int r);
    int f;
    int at;
    int from;
    int stop;
    logic [31:0] boundary;
    f = read_frame[r];
    boundary = (r + 1 < frame_first_read[f] + frame_reads[f]) ? read_token[r + 1] : frame_end_token[f];
    from = 0;
    if (!read_plain[r]) begin
      at = find_logged(read_token[r], 0);
      if (at < 0) begin
        fail($sformatf("read of %s: st_data never showed its token", register_name(read_address[r])));
        return 32'hDEAD_BEEF;
      end
      from = at + 1;
    end
    stop = find_logged(boundary, from);
    if (stop < 0) begin
      fail($sformatf("read of %s: st_data never showed the token after it", register_name(read_address[r])));
      return 32'hDEAD_BEEF;
    end
    if (stop == from && !read_plain[r]) begin
      fail($sformatf("read of %s: st_data never showed the register", register_name(read_address[r])));
      return 32'hDEAD_BEEF;
    end
    return status_log[stop - 1];
  endfunction

  function automatic void check_read(int r);
    logic [31:0] got;
    logic [31:0] control;
    string what;
    got = read_result(r);
    read_value[r] = got;
    what = $sformatf("%s reads 0x%0x", register_name(read_address[r]), got);
    case (read_rule[r])
      R_EXACT: begin
        if ((got & read_mask[r]) !== (read_expect[r] & read_mask[r])) begin
          fail($sformatf("%s, expected 0x%0x under mask 0x%0x", what, read_expect[r], read_mask[r]));
        end
      end
      R_NONZERO: begin
        if (got == 32'h0) begin
          fail($sformatf("%s, expected a nonzero value", what));
        end
      end
      R_AT_MOST: begin
        if (got > read_expect[r]) begin
          fail($sformatf("%s, expected at most %0d", what, read_expect[r]));
        end
      end
      R_AT_LEAST: begin
        if (got < read_expect[r]) begin
          fail($sformatf("%s, expected at least %0d", what, read_expect[r]));
        end
        note(what);
      end
      R_WRITES: begin
        if (got != 32'(read_writes[r])) begin
          fail($sformatf("%s, expected %0d counted packets", what, read_writes[r]));
        end
      end
      R_SAME: begin
        if (got != read_value[read_reference[r]]) begin
          fail($sformatf("%s, expected the 0x%0x read before", what, read_value[read_reference[r]]));
        end
      end
      R_GAP: begin
        // the words missing on the lanes are the dropped words plus what the FIFOs held at each serial reset
        note($sformatf("%s against %0d words missing on the lanes", what, gap_total));
        if (int'(got) < read_a[r] || int'(got) > gap_total || gap_total - int'(got) > read_b[r]) begin
          fail($sformatf("%s, which does not account for the %0d words missing on the lanes", what, gap_total));
        end
        gap_total = 0;
      end
      R_TRIAL: begin
        // a write that arrives as its slice resets is taken, dropped while busy, or lost with the deskew buffer
        control = read_value[read_reference[r]];
        if (control == read_expect[r] && int'(got) == trial_dropped) begin
          note($sformatf("reset %0d cycles from the write to partition %0d: write taken", read_b[r], read_a[r]));
        end else if (read_b[r] <= 0 && control == trial_current[read_a[r]]
                     && (int'(got) == trial_dropped || int'(got) == trial_dropped + 1)) begin
          if (int'(got) == trial_dropped) begin
            note($sformatf("reset %0d cycles from the write to partition %0d: write lost with the deskew buffer",
                           read_b[r], read_a[r]));
          end else begin
            note($sformatf("reset %0d cycles from the write to partition %0d: write dropped while busy", read_b[r],
                           read_a[r]));
          end
        end else begin
          fail($sformatf("reset %0d cycles from the write of 0x%0x to partition %0d: CONTROL 0x%0x, CONFIG_DROPPED %0d to %0d",
                         read_b[r], read_expect[r], read_a[r], control, trial_dropped, got));
        end
        trial_current[read_a[r]] = control;
        trial_dropped = int'(got);
      end
      R_NOTE: note(what);
      R_KEPT_WRITES: begin
        // CONFIG_WRITES without the packets of configuration frames whose header an overflow dropped
        if (got != 32'(read_writes[r] - read_a[r])) begin
          fail($sformatf("%s, expected %0d counted packets with the %0d of a dropped header left out", what,
                         read_writes[r] - read_a[r], read_a[r]));
        end
      end
      default: begin
      end
    endcase
  endfunction

  function automatic void check_due_reads();
    int f;
    bit done;
    while (next_check < read_count) begin
      f = read_frame[next_check];
      if (frame_done_at[f] < 0) begin
        done = 1'b1;
        for (int s = 0; s < slice_count; s++) begin
          if (!far_on[s] || sent[s] <= frame_position[f][s] + 63) begin
            done = 1'b0;
          end
        end
        if (!done) begin
          return;
        end
        frame_done_at[f] = core_cycles;
      end
      if (core_cycles < frame_done_at[f] + READ_MARGIN) begin
        return;
      end
      check_read(next_check);
      next_check++;
    end
  endfunction

  function automatic void status_cycle();
    core_cycles++;
    if (status_count == 0 || st_data != status_log[status_count - 1]) begin
      if (status_count < MAX_LOG) begin
        status_log[status_count] = st_data;
        status_count++;
      end
    end
    if (watch_error_clear && st_error !== 1'b0) begin
      fail("st_error is set while no error flag is expected");
      watch_error_clear = 1'b0;
    end
    if (watch_running && (st_aligned !== 1'b1 || st_lock !== 4'hF)) begin
      fail($sformatf("st_aligned %b, st_lock %b while every slice is expected locked and aligned", st_aligned, st_lock));
      watch_running = 1'b0;
    end
    if ((st_data & watch_status_mask) !== watch_status_value) begin
      fail($sformatf("st_data 0x%08x, expected 0x%08x under mask 0x%08x", st_data, watch_status_value, watch_status_mask));
      watch_status_mask = 32'h0;
      watch_status_value = 32'h0;
    end
    check_due_reads();
  endfunction

  always @(posedge clk_core) begin
    if (!test_mode) begin
      status_cycle();
    end
  end

  always @(posedge clk_test) begin
    if (test_mode) begin
      status_cycle();
    end
  end

  // CORE RESET RELEASE
  // The FIFOs' write side keeps its flush request until it sees the read side held, and STATUS bit 5 shows that
  // answer. Every core reset in every run must outlast the answer, so the first status word after the release
  // has bit 5 set. The domain leaves reset on the fourth clk_core edge after the pin rises, or on the first
  // clk_test edge in test mode, where the synchronizer is passed by.
  int core_release_edges = -1;

  function automatic void core_release_edge();
    if (rst_core_n !== 1'b1) begin
      core_release_edges = 0;
    end else if (core_release_edges >= 0) begin
      core_release_edges++;
    end
  endfunction

  function automatic void core_release_check();
    if (core_release_edges != (test_mode ? 1 : 4)) begin
      return;
    end
    core_release_edges = -1;
    if (st_data[5] !== 1'b1) begin
      fail($sformatf("core reset ended before the FIFOs' read side answered its flush: first status word 0x%08x",
                     st_data));
    end
    if (st_data[4] !== 1'b0 || st_aligned !== 1'b0 || st_error !== 1'b0) begin
      fail($sformatf("first cycle after the core reset: status word 0x%08x, st_aligned %b, st_error %b", st_data,
                     st_aligned, st_error));
    end
  endfunction

  always @(posedge clk_core) begin
    if (!test_mode) begin
      core_release_edge();
    end
  end

  always @(negedge clk_core) begin
    if (!test_mode) begin
      core_release_check();
    end
  end

  always @(posedge clk_test) begin
    if (test_mode) begin
      core_release_edge();
    end
  end

  always @(negedge clk_test) begin
    if (test_mode) begin
      core_release_check();
    end
  end

  // LANE MONITOR
  longint ser_cycles = 0;
  bit ser_reset_seen = 1'b0;
  bit ser_wait_marker = 1'b1;
  int ser_after_reset = 0;
  int ser_reset_edges = 0;
  bit core_reset_watch = 1'b0;
  int core_reset_blocks = 0;
  int slot = 0;
  longint data_blocks = 0;

  int lane_state [8];
  int lane_pointer [8];
  logic [63:0] lane_previous [8];
  bit lane_mask_next [8];
  logic [63:0] pending_data [8][PENDING];
  logic [63:0] pending_mask [8][PENDING];
  int pending_count [8];
  bit hunt_marker [8];
  bit hunt_continue [8];
  bit hunt_final [8];
  int resume_count [8];
  int resume_mark [8];
  int resume_start [8];
  int resume_gap [8];
  int lane_gaps [8];                       // further gaps that a hunting lane may take, each at a frame marker
  bit lane_seen [MAX_FWD];                 // expected words that lane 0 has carried
  int watch_index = -1;
  real watch_time = 0.0;

  function automatic int block_kind(int k);
    if (ln_hdr[k] == 2'b01) begin
      return DATA;
    end
    if (ln_hdr[k] == 2'b10 && ln_data[k] == IDLE_BLOCK) begin
      return IDLE;
    end
    if (ln_hdr[k] == 2'b10 && ln_data[k] == {LANE_MARKER_PREFIX, 8'(k), 8'h4B}) begin
      return LANE_MARKER;
    end
    return BAD;
  endfunction

  function automatic logic [63:0] expected_block(int index, int k);
    return expected[index][64*k +: 64];
  endfunction

  // latest expected word at which pending blocks first to count - 1 end, or -1
  function automatic int pending_match(int k, int first, int count, int from);
    int limit;
    bit match;
    limit = from + HUNT_SPAN;
    if (limit > expected_length) begin
      limit = expected_length;
    end
    for (int j = from + count - first - 1; j < limit; j++) begin
      if (((expected_block(j, k) ^ pending_data[k][count - 1]) & pending_mask[k][count - 1]) != 64'h0) begin
        continue;
      end
      match = 1'b1;
      for (int t = first; t < count - 1; t++) begin
        if (((expected_block(j - count + 1 + t, k) ^ pending_data[k][t]) & pending_mask[k][t]) != 64'h0) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return j;
      end
    end
    return -1;
  endfunction

  function automatic void mark_seen(int k, int first, int last);
    if (k != 0) begin
      return;
    end
    for (int i = first; i <= last; i++) begin
      lane_seen[i] = 1'b1;
    end
  endfunction

  // Pending blocks resume the expected stream after a gap. Leading blocks that still carry on the old stream,
  // such as the marker of a frame whose other words were dropped, are taken before the gap.
  function automatic void lane_resolve(int k);
    int count;
    int first;
    int found;
    int start;
    string text;
    count = pending_count[k];
    first = 0;
    found = pending_match(k, first, count, lane_pointer[k]);
    if (found < 0 && hunt_continue[k]) begin
      while (first < count - 1 && found < 0
             && ((expected_block(lane_pointer[k], k) ^ pending_data[k][first]) & pending_mask[k][first]) == 64'h0) begin
        mark_seen(k, lane_pointer[k], lane_pointer[k]);
        first++;
        lane_pointer[k]++;
        found = pending_match(k, first, count, lane_pointer[k]);
      end
    end
    pending_count[k] = 0;
    if (found < 0) begin
      text = "";
      for (int t = 0; t < count; t++) begin
        text = {text, $sformatf(" %016x", pending_data[k][t])};
      end
      fail($sformatf("lane %0d: data blocks from word %0d on match no expected word:%s", k, lane_pointer[k], text));
      return;
    end
    start = found - (count - first) + 1;
    mark_seen(k, start, found);
    if (start == lane_pointer[k] && (hunt_continue[k] || hunt_final[k])) begin
      lane_pointer[k] = found + 1;
      if (hunt_final[k]) begin
        lane_state[k] = SYNC;
        hunt_final[k] = 1'b0;
      end
      return;
    end
    if (hunt_final[k]) begin
      fail($sformatf("lane %0d: words %0d to %0d missing after the lanes had settled", k, lane_pointer[k], start - 1));
      hunt_final[k] = 1'b0;
    end
    if (hunt_marker[k] && expected[start] != MARKER_ALIGNED) begin
      fail($sformatf("lane %0d resumed at word %0d, which is no frame marker", k, start));
    end
    resume_count[k]++;
    resume_start[k] = start;
    resume_gap[k] = start - lane_pointer[k];
    lane_pointer[k] = found + 1;
    if (lane_gaps[k] > 0) begin
      lane_gaps[k]--;
    end else begin
      lane_state[k] = SYNC;
    end
  endfunction

  function automatic void lane_data(int k, logic [63:0] line);
    logic [127:0] both;
    logic [63:0] data;
    logic [63:0] mask;
    both = {line, lane_previous[k]};
    data = line ^ both[88:25] ^ both[69:6];
    mask = lane_mask_next[k] ? LATE_BITS : '1;
    lane_mask_next[k] = 1'b0;
    lane_previous[k] = line;
    data_blocks++;
    if (lane_state[k] == SYNC) begin
      if (lane_pointer[k] >= expected_length) begin
        fail($sformatf("lane %0d: data block beyond the %0d expected words", k, expected_length));
      end else if (((data ^ expected_block(lane_pointer[k], k)) & mask) != 64'h0) begin
        fail($sformatf("lane %0d word %0d: got %016x, expected %016x", k, lane_pointer[k], data,
                       expected_block(lane_pointer[k], k)));
        lane_state[k] = HUNT;
        hunt_marker[k] = 1'b0;
        hunt_continue[k] = 1'b1;
        hunt_final[k] = 1'b0;
      end
      if (k == 0 && lane_pointer[k] == watch_index) begin
        watch_time = $realtime;
      end
      if (lane_state[k] == SYNC) begin
        mark_seen(k, lane_pointer[k], lane_pointer[k]);
      end
      lane_pointer[k]++;
      return;
    end
    if (pending_count[k] == PENDING) begin
      fail($sformatf("lane %0d: %0d data blocks without a word to resume at", k, PENDING));
      pending_count[k] = 0;
    end
    pending_data[k][pending_count[k]] = data;
    pending_mask[k][pending_count[k]] = mask;
    pending_count[k]++;
    if (mask == '1 && data != MARKER_LANE) begin
      lane_resolve(k);
    end
  endfunction

  function automatic void lane_cycle();
    int kind [8];
    int markers;
    int datas;
    ser_cycles++;
    if (rst_ser_n !== 1'b1) begin
      ser_reset_seen = 1'b1;
      ser_wait_marker = 1'b1;
      ser_after_reset = 0;

      // the lane registers take the idle block on the first edge of the reset, and a reset that falls on an edge
      // may be seen one edge late
      ser_reset_edges++;
      if (ser_reset_edges >= 3) begin
        for (int k = 0; k < lane_count; k++) begin
          if (block_kind(k) != IDLE) begin
            fail($sformatf("lane %0d: hdr %b data %016x during the serial reset, not the idle block", k, ln_hdr[k],
                           ln_data[k]));
          end
        end
      end
      return;
    end
    ser_reset_edges = 0;
    if (!ser_reset_seen) begin
      return;
    end
    ser_after_reset++;
    markers = 0;
    datas = 0;
    for (int k = 0; k < lane_count; k++) begin
      kind[k] = block_kind(k);
      markers += (kind[k] == LANE_MARKER) ? 1 : 0;
      datas += (kind[k] == DATA) ? 1 : 0;
    end
    if (core_reset_watch && kind[0] == DATA) begin
      core_reset_blocks++;
    end
    if (ser_wait_marker) begin
      if (datas != 0) begin
        fail("data block on a lane before its first lane marker after the serial reset");
      end
      for (int k = 0; k < lane_count; k++) begin
        if (markers == 0 && kind[k] != IDLE) begin
          fail($sformatf("lane %0d: hdr %b data %016x ahead of the first lane marker, not the idle block", k,
                         ln_hdr[k], ln_data[k]));
        end
      end
      if (markers == 8) begin
        note($sformatf("lane markers start %0d serial cycles after the serial reset", ser_after_reset));
        if (test_mode && ser_after_reset > TEST_MARKER_CYCLES) begin
          fail($sformatf("lane markers start %0d cycles after the serial reset in test mode, which bypasses the reset synchronizer",
                         ser_after_reset));
        end
        ser_wait_marker = 1'b0;
        slot = 0;
      end else if (markers != 0) begin
        fail($sformatf("%0d of 8 lanes start with a lane marker", markers));
        ser_wait_marker = 1'b0;
        slot = 0;
      end else if (ser_after_reset == 24) begin
        fail("no lane marker within 24 clk_ser cycles after the serial reset");
      end
      return;
    end
    slot = (slot + 1) % 32;

    // The eight FIFOs share one write and one read decision, so every slot carries one block type on all lanes,
    // and the data blocks of a slot are the eight parts of one word.
    for (int k = 1; k < lane_count; k++) begin
      if (kind[k] != kind[0]) begin
        fail($sformatf("slot %0d of 32: lane %0d sends hdr %b data %016x, lane 0 hdr %b data %016x", slot, k,
                       ln_hdr[k], ln_data[k], ln_hdr[0], ln_data[0]));
      end else if (kind[k] == DATA && lane_state[k] == SYNC && lane_state[0] == SYNC
                   && lane_pointer[k] != lane_pointer[0]) begin
        fail($sformatf("slot %0d of 32: lane %0d sends word %0d, lane 0 word %0d", slot, k, lane_pointer[k],
                       lane_pointer[0]));
      end
    end

    for (int k = 0; k < lane_count; k++) begin
      if (slot == 0 && kind[k] != LANE_MARKER) begin
        fail($sformatf("lane %0d: slot 0 of 32 carries hdr %b data %016x, not the lane marker", k, ln_hdr[k], ln_data[k]));
      end else if (slot != 0 && kind[k] == LANE_MARKER) begin
        fail($sformatf("lane %0d: lane marker in slot %0d of 32", k, slot));
      end else if (kind[k] == BAD) begin
        fail($sformatf("lane %0d: hdr %b data %016x is no data, idle or lane marker block", k, ln_hdr[k], ln_data[k]));
      end
      if (kind[k] == DATA) begin
        lane_data(k, ln_data[k]);
      end
    end
  endfunction

  always @(posedge clk_ser) begin
    if (!test_mode) begin
      lane_cycle();
    end
  end

  always @(posedge clk_test) begin
    if (test_mode) begin
      lane_cycle();
    end
  end

  // LANE EXPECTATIONS
  function automatic void mark_resumes();
    for (int k = 0; k < lane_count; k++) begin
      resume_mark[k] = resume_count[k];
    end
  endfunction

  // a new expected stream after a far-end reset, with the scrambler cleared by the core reset
  function automatic void lanes_restart(int first);
    mark_resumes();
    for (int k = 0; k < lane_count; k++) begin
      lane_state[k] = HUNT;
      lane_pointer[k] = first;
      lane_previous[k] = 64'h0;
      lane_mask_next[k] = 1'b0;
      pending_count[k] = 0;
      hunt_marker[k] = 1'b1;
      hunt_continue[k] = 1'b0;
      hunt_final[k] = 1'b0;
    end
  endfunction

  // words may be lost from here on, and the lanes resume at a frame marker or, after a lane restart, anywhere
  function automatic void lanes_hunt(bit need_marker, bit restart);
    mark_resumes();
    for (int k = 0; k < lane_count; k++) begin
      lane_state[k] = HUNT;
      hunt_marker[k] = need_marker;
      hunt_continue[k] = 1'b1;
      hunt_final[k] = 1'b0;
      if (restart) begin
        lane_mask_next[k] = 1'b1;
      end
    end
  endfunction

  function automatic bit lanes_resumed();
    for (int k = 0; k < lane_count; k++) begin
      if (resume_count[k] == resume_mark[k]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void lanes_settle(string what, bit gap_needed);
    for (int k = 0; k < lane_count; k++) begin
      if (gap_needed && resume_count[k] == resume_mark[k]) begin
        fail($sformatf("lane %0d did not resume after %s", k, what));
      end
      if (resume_count[k] - resume_mark[k] != resume_count[0] - resume_mark[0]
          || (resume_count[k] != resume_mark[k] && resume_start[k] != resume_start[0])) begin
        fail($sformatf("after %s lane %0d resumed at word %0d, lane 0 at word %0d", what, k, resume_start[k],
                       resume_start[0]));
      end
      if (lane_state[k] == HUNT) begin
        if (pending_count[k] == 0) begin
          lane_state[k] = SYNC;
        end else begin
          hunt_final[k] = 1'b1;
          hunt_continue[k] = 1'b0;
        end
      end
    end
    mark_resumes();
  endfunction

  task automatic wait_resumed(string what, int limit);
    int waited;
    waited = 0;
    while (!lanes_resumed() && waited < limit) begin
      core_tick();
      waited++;
    end
    if (!lanes_resumed()) begin
      fail($sformatf("lanes did not resume within %0d core cycles after %s", limit, what));
    end else begin
      note($sformatf("lanes resume at word %0d, %0d words missing, %0d core cycles after %s", resume_start[0],
                     resume_gap[0], waited, what));
    end
    repeat (16) core_tick();
    lanes_settle(what, 1'b1);
  endtask

  function automatic void final_lane_checks();
    int low;
    int high;
    low = lane_pointer[0];
    high = lane_pointer[0];
    for (int k = 0; k < lane_count; k++) begin
      if (lane_state[k] == HUNT && pending_count[k] != 0) begin
        fail($sformatf("lane %0d ends with %0d unmatched data blocks", k, pending_count[k]));
      end
      low = (lane_pointer[k] < low) ? lane_pointer[k] : low;
      high = (lane_pointer[k] > high) ? lane_pointer[k] : high;
    end
    if (high - low > 2) begin
      fail($sformatf("lanes end %0d words apart", high - low));
    end
  endfunction

  // ACTIONS
  // A run is a list of actions, each started when every slice has sent a given word of a given frame (or at
  // once) and a number of core cycles later.
  localparam int MAX_ACTIONS = 1600;
  localparam int A_LINK_UP = 0;
  localparam int A_CLEAN = 1;
  localparam int A_RUNNING = 2;
  localparam int A_HUNT = 3;
  localparam int A_RESUMED = 4;
  localparam int A_SETTLE = 5;
  localparam int A_SER = 6;
  localparam int A_SLICE = 7;
  localparam int A_PULSE_SER = 8;
  localparam int A_PULSE_SLICE = 9;
  localparam int A_CORE_RESET = 10;
  localparam int A_STATUS = 11;
  localparam int A_PINS = 12;
  localparam int A_SLOW_SER = 13;
  localparam int A_MARK = 14;
  localparam int A_CALIBRATE_BUSY = 15;
  localparam int A_CALIBRATE_LANE = 16;
  localparam int A_WAIT_BUSY = 17;
  localparam int A_WAIT_LANE = 18;
  localparam int A_THROUGHPUT = 19;
  localparam int A_ALL_FORWARDED = 20;
  localparam int A_FILE_READ = 21;
  localparam int A_DESCRAMBLER = 22;
  localparam int A_WATCH_STATUS = 23;
  localparam int A_NOTE = 24;
  localparam int A_ALIGNED_FALLS = 25;
  localparam int A_SER_PERIOD = 26;
  localparam int A_WAIT_PINS = 27;
  localparam int A_LONGEST = 28;
  localparam int A_SER_STOP = 29;
  localparam int A_CORE_SWEEP = 30;
  localparam int A_SER_BURST = 31;
  localparam int A_WAIT_STATUS = 32;
  localparam int A_LANE_GAPS = 33;
  localparam int A_LANES_REACH = 34;
  localparam int A_FRAME_SEEN = 35;
  localparam int A_OVERFLOW = 36;

  // pins as A_PINS and A_WAIT_PINS take them, {st_error, st_aligned, st_lock}
  localparam int PIN_ALIGNED = 'h10;
  localparam int PIN_ERROR = 'h20;

  localparam int LINE = -2;                // action_word is a line of slice 0's vector file

  int action_count = 0;
  int action_kind [MAX_ACTIONS];
  int action_frame [MAX_ACTIONS];
  int action_word [MAX_ACTIONS];
  int action_delay [MAX_ACTIONS];
  int action_a [MAX_ACTIONS];
  int action_b [MAX_ACTIONS];
  real action_x [MAX_ACTIONS];
  string action_text [MAX_ACTIONS];
  real watchdog_ns = 0.0;
  real watchdog_extra_ns = 0.0;            // simulated time in which no stimulus word is sent

  function automatic void act_at(int f, int w, int delay, int kind, int a = 0, int b = 0, real x = 0.0,
                                 string text = "");
    if (action_count >= MAX_ACTIONS) begin
      fail("too many actions");
      return;
    end
    action_frame[action_count] = f;
    action_word[action_count] = w;
    action_delay[action_count] = delay;
    action_kind[action_count] = kind;
    action_a[action_count] = a;
    action_b[action_count] = b;
    action_x[action_count] = x;
    action_text[action_count] = text;
    action_count++;
  endfunction

  function automatic void act(int delay, int kind, int a = 0, int b = 0, real x = 0.0, string text = "");
    act_at(-1, 0, delay, kind, a, b, x, text);
  endfunction

  // after the last word of frame f, once its reads are checked
  function automatic void act_after_frame(int f, int kind, int a = 0, int b = 0, real x = 0.0, string text = "");
    act_at(f, 63, READ_MARGIN + 10, kind, a, b, x, text);
  endfunction

  // WAITS
  task automatic wait_core(int count);
    repeat (count) core_tick();
  endtask

  function automatic bit passed(int f, int w);
    for (int s = 0; s < slice_count; s++) begin
      if (!far_on[s] || sent[s] <= frame_position[f][s] + w) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every slice has sent word w of frame f
  task automatic wait_sent(int f, int w);
    for (int s = 0; s < slice_count; s++) begin
      while (!far_on[s] || sent[s] <= frame_position[f][s] + w) begin
        core_tick();
      end
    end
  endtask

  function automatic void far_ends_start(int g);
    for (int s = 0; s < slice_count; s++) begin
      sent[s] = segment_position[g][s];
      far_on[s] = 1'b1;
    end
  endfunction

  // Every reset falls together at 10 ps, ahead of the first clock edge, and is held for its minimum length of
  // 10 ns. A reset already low at time 0 gives the simulator no falling edge, so the asynchronous assertion in
  // the reset synchronizers would wait for the first clock edge.
  task automatic start_link();
    clocks_on = 1'b1;
    #(0.01);
    rst_core_n = 1'b0;
    rst_ser_n = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      rst_slc_n[s] = 1'b0;
    end
    #(test_mode ? 16.0 * test_period : 10.0);
    rst_core_n = 1'b1;
    rst_ser_n = 1'b1;
    for (int s = 0; s < slice_count; s++) begin
      rst_slc_n[s] = 1'b1;
    end
    far_ends_start(0);
    lanes_restart(segment_forwarded[0]);
  endtask

  task automatic wait_lines(int line);
    for (int s = 0; s < slice_count; s++) begin
      while (sent[s] <= line + lag_words[s]) begin
        core_tick();
      end
    end
  endtask

  task automatic wait_all_forwarded(int limit);
    int waited;
    bit done;
    waited = 0;
    done = 1'b0;
    while (!done && waited < limit) begin
      core_tick();
      waited++;
      done = 1'b1;
      for (int k = 0; k < lane_count; k++) begin
        if (lane_pointer[k] < expected_length) begin
          done = 1'b0;
        end
      end
    end
    if (!done) begin
      fail($sformatf("lane 0 reached word %0d of %0d expected words", lane_pointer[0], expected_length));
    end
  endtask

  // The bench's descrambler is held to the model's scrambler reference before it judges the lanes.
  logic [127:0] scrambler_pairs [64];

  function automatic void check_descrambler();
    logic [63:0] previous;
    logic [127:0] both;
    logic [63:0] data;
    if (count_lines("tests/cases/top/scrambler.hex") != 64) begin
      fail("tests/cases/top/scrambler.hex does not hold 64 blocks");
      return;
    end
    $readmemh("tests/cases/top/scrambler.hex", scrambler_pairs);
    previous = 64'h0;
    for (int i = 0; i < frame_words; i++) begin
      both = {scrambler_pairs[i][63:0], previous};
      data = scrambler_pairs[i][63:0] ^ both[88:25] ^ both[69:6];
      if (data != scrambler_pairs[i][127:64]) begin
        fail($sformatf("bench descrambler disagrees with the scrambler reference at block %0d", i));
        return;
      end
      previous = scrambler_pairs[i][63:0];
    end
  endfunction

  // CORE RESET SWEEP
  // clk_ser runs exactly 16 cycles to 15 of clk_core, so a clk_core edge m cycles on meets clk_ser at phase
  // m mod 15 of 15, and a 10 ns reset is twelve clk_ser cycles. Alone trial t starts 28 t core cycles and
  // t mod 8 eighths of a cycle after the first: 28 is prime to 15, so the 120 trials take every pair of clk_core
  // phase (in eighths) and clk_ser phase (in fifteenths) once. The serial and paired trials keep stepping both
  // phases on a longer slot.
  localparam int SWEEP_ALONE = 120;
  localparam int SWEEP_SERIAL = 16;
  localparam int SWEEP_PAIRS = 8;
  localparam int ALONE_SLOT_CYCLES = 28;   // a handshake settles in about 20 cycles
  localparam int LONG_SLOT_CYCLES = 76;
  localparam real SWEEP_CORE_NS = 10.0;    // the specified minimum
  localparam real SWEEP_SER_NS = 10.0;

  // serial reset start against the core reset's, and the second core reset's start after the first one's end
  real serial_offset [SWEEP_SERIAL] = '{-13.0, -12.0, -11.0, -10.5, -10.0, -7.5, -5.0, -2.5, 0.0, 2.5, 5.0, 10.0,
                                         11.5, 13.0, 15.0, 20.0};
  real second_gap [SWEEP_PAIRS] = '{0.5, 2.0, 3.0, 4.5, 6.0, 8.0, 11.0, 15.0};

  int sweep_resets = 0;

  // times are kept to the picosecond
  task automatic wait_until(real at, string what);
    if (at < $realtime - 0.001) begin
      fail($sformatf("core reset sweep: %s starts before the one ahead of it has ended", what));
    end else if (at > $realtime) begin
      #(at - $realtime);
    end
  endtask

  // A trial needs the FIFOs resumed from the one before, or its release check would pass on the earlier answer.
  task automatic await_rest(real at);
    wait_until(at, "a trial");
    if (st_data[5] !== 1'b0) begin
      fail($sformatf("core reset sweep: status word 0x%08x shows the serial side still held from the trial before",
                     st_data));
    end
  endtask

  // the far ends are reset with the core and send segment g from its release
  task automatic pulse_core(real at, int g);
    wait_until(at, "a core reset");
    rst_core_n = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      far_on[s] = 1'b0;
    end
    #(SWEEP_CORE_NS);
    rst_core_n = 1'b1;
    far_ends_start(g);
    sweep_resets++;
  endtask

  task automatic pulse_serial(real at);
    wait_until(at, "a serial reset");
    rst_ser_n = 1'b0;
    #(SWEEP_SER_NS);
    rst_ser_n = 1'b1;
  endtask

  function automatic real sweep_start(real first, int cycles, int t);
    return first + (real'(cycles) + real'(t % 8) / 8.0) * core_period;
  endfunction

  task automatic core_sweep(int g, real period);
    real first;
    real start;
    int later;
    ser_period = period;
    sweep_resets = 0;
    core_reset_blocks = 0;
    core_reset_watch = 1'b1;
    @(posedge clk_core);

    // clear of every clock edge, so that each release is seen on a known edge
    first = $realtime + 0.03;
    for (int t = 0; t < SWEEP_ALONE; t++) begin
      start = sweep_start(first, ALONE_SLOT_CYCLES * t, t);
      if (t > 0) begin
        await_rest(start);
      end
      pulse_core(start, g);
    end

    later = ALONE_SLOT_CYCLES * SWEEP_ALONE + LONG_SLOT_CYCLES;
    for (int n = 0; n < SWEEP_SERIAL; n++) begin
      start = sweep_start(first, later + LONG_SLOT_CYCLES * n, n);
      await_rest(start + ((serial_offset[n] < 0.0) ? serial_offset[n] : 0.0));
      fork
        pulse_core(start, g);
        pulse_serial(start + serial_offset[n]);
      join
    end

    later = later + LONG_SLOT_CYCLES * SWEEP_SERIAL;
    for (int n = 0; n < SWEEP_PAIRS; n++) begin
      start = sweep_start(first, later + LONG_SLOT_CYCLES * n, n);
      await_rest(start);
      pulse_core(start, g);
      pulse_core(start + SWEEP_CORE_NS + second_gap[n], g);
    end
    #(200.0);
    ser_period = 0.8333333;

    // only the words in flight at the first reset, in mid-traffic, may still leave
    core_reset_watch = 1'b0;
    note($sformatf("%0d core resets with clk_ser at %0.3f ns, %0d data blocks on lane 0 after the first",
                   sweep_resets, period, core_reset_blocks));
    if (core_reset_blocks > RESET_BLOCKS) begin
      fail($sformatf("%0d data blocks on lane 0 after the first core reset of the sweep, more than the %0d in flight",
                     core_reset_blocks, RESET_BLOCKS));
    end
    watch_status_mask = 32'hFFFF_FC00;
    watch_status_value = 32'h0;
    lanes_restart(segment_forwarded[g]);
  endtask

  // RUNNER
  longint mark_cycle = 0;
  real mark_time = 0.0;
  int busy_latency = 40;
  real lane_latency = 40.0;
  int pins_longest = 0;

  task automatic perform(int i);
    int a;
    int b;
    real x;
    longint far_start [4];
    longint far_words;
    int lane_start;
    int backlog;
    int waited;
    real start_time;
    longint start_blocks;
    real gbps;
    int blocks;
    int target;
    int seen;
    bit prefix;
    a = action_a[i];
    b = action_b[i];
    x = action_x[i];
    case (action_kind[i])
      A_LINK_UP: begin
        wait_resumed("link bring-up", a);
        watch_running = 1'b1;
        note($sformatf("lanes forward from word %0d", resume_start[0]));
      end
      A_CLEAN: begin
        if (a != 0 && st_error !== 1'b0) begin
          fail("st_error is set after every error flag was cleared");
        end
        watch_error_clear = (a != 0);
      end
      A_RUNNING: watch_running = (a != 0);
      A_HUNT: lanes_hunt(a != 0, b != 0);
      A_RESUMED: begin
        wait_resumed(action_text[i], a);
        gap_total += resume_gap[0];
      end
      A_SETTLE: begin
        if (resume_count[0] != resume_mark[0]) begin
          gap_total += resume_gap[0];
        end
        lanes_settle(action_text[i], 1'b0);
      end
      A_SER: rst_ser_n = (a != 0);
      A_SLICE: rst_slc_n[a] = (b != 0);
      A_PULSE_SER: begin
        rst_ser_n = 1'b0;
        #(x);
        rst_ser_n = 1'b1;
      end
      A_PULSE_SLICE: begin
        rst_slc_n[a] = 1'b0;
        #(x);
        rst_slc_n[a] = 1'b1;
      end
      A_CORE_RESET: begin
        // the far ends are reset with the core and send segment a from its release
        rst_core_n = 1'b0;
        core_reset_blocks = 0;
        core_reset_watch = 1'b1;
        for (int s = 0; s < slice_count; s++) begin
          far_on[s] = 1'b0;
        end
        #(x);
        rst_core_n = 1'b1;
        far_ends_start(a);
        watch_status_mask = 32'hFFFF_FC00;
        watch_status_value = 32'h0;
        core_tick();
        if (st_aligned !== 1'b0 || st_lock !== 4'h0 || st_error !== 1'b0) begin
          fail($sformatf("first cycle after the core reset: st_aligned %b, st_lock %b, st_error %b", st_aligned,
                         st_lock, st_error));
        end
        #(200.0);

        // the serial side drops what the FIFOs hold once it sees the flush, so only words in flight still leave
        core_reset_watch = 1'b0;
        note($sformatf("%0d data blocks on lane 0 after the core reset", core_reset_blocks));
        if (core_reset_blocks > RESET_BLOCKS) begin
          fail($sformatf("%0d data blocks on lane 0 after the core reset, more than the %0d in flight", core_reset_blocks,
                         RESET_BLOCKS));
        end
        lanes_restart(segment_forwarded[a]);
      end
      A_STATUS: begin
        if ((st_data & 32'(a)) !== 32'(b)) begin
          fail($sformatf("%s: st_data 0x%08x, expected 0x%0x under mask 0x%0x", action_text[i], st_data, b, a));
        end
      end
      A_PINS: begin
        if (({st_error, st_aligned, st_lock} & 6'(a)) !== 6'(b)) begin
          fail($sformatf("%s: st_error %b, st_aligned %b, st_lock %b", action_text[i], st_error, st_aligned, st_lock));
        end
      end
      A_SLOW_SER: begin
        for (int s = 0; s < slice_count; s++) begin
          far_start[s] = nonskip_sent[s];
        end
        lane_start = lane_pointer[0];
        ser_period = x;
        #(real'(b));
        ser_period = 0.8333333;
        far_words = nonskip_sent[0] - far_start[0];
        for (int s = 1; s < slice_count; s++) begin
          if (nonskip_sent[s] - far_start[s] < far_words) begin
            far_words = nonskip_sent[s] - far_start[s];
          end
        end
        backlog = int'(far_words) - (lane_pointer[0] - lane_start);
        note($sformatf("clk_ser at %0.3f ns for %0d ns left a backlog of %0d words", x, b, backlog));
        if (backlog < a) begin
          fail($sformatf("a backlog of %0d words leaves room in the FIFOs, so the hold was not exercised", backlog));
        end
      end
      A_MARK: begin
        mark_cycle = core_cycles;
        mark_time = $realtime;
      end
      A_CALIBRATE_BUSY: begin
        mark_cycle = core_cycles;
        while (st_data[6 + a] !== 1'b1 && core_cycles - mark_cycle < 200) begin
          core_tick();
        end
        busy_latency = int'(core_cycles - mark_cycle);
        if (busy_latency >= 200) begin
          fail($sformatf("STATUS never showed partition %0d busy after its write", a));
          busy_latency = 40;
        end
        note($sformatf("partition %0d shows busy %0d core cycles after the reference word", a, busy_latency));
      end
      A_CALIBRATE_LANE: begin
        mark_time = $realtime;
        watch_index = frame_forwarded[action_frame[i]] + action_word[i];
        watch_time = 0.0;
        for (int n = 0; n < 300 && watch_time == 0.0; n++) begin
          core_tick();
        end
        if (watch_time == 0.0) begin
          fail("the calibration word never left on lane 0");
          watch_time = mark_time + 40.0;
        end
        lane_latency = watch_time - mark_time;
        watch_index = -1;
        note($sformatf("lane 0 sends a word %0.3f ns after the far ends", lane_latency));
      end
      A_WAIT_BUSY: begin
        while (core_cycles < mark_cycle + busy_latency + a) begin
          core_tick();
        end
        #(0.2);
      end
      A_WAIT_LANE: begin
        x = mark_time + lane_latency - real'(a) * ser_period;
        if (x > $realtime) begin
          #(x - $realtime);
        end
      end
      A_THROUGHPUT: begin
        core_tick();
        start_time = $realtime;
        start_blocks = data_blocks;
        wait_core(a);
        gbps = real'(data_blocks - start_blocks) * 64.0 / ($realtime - start_time);
        $display("FIGURE throughput_gbps %0.2f", gbps);
        note($sformatf("%0d data blocks on eight lanes in %0d core cycles", data_blocks - start_blocks, a));
        if (gbps < 575.4) begin
          fail($sformatf("throughput %0.2f Gb/s is below 575.4 Gb/s", gbps));
        end
      end
      A_ALL_FORWARDED: wait_all_forwarded(a);
      A_FILE_READ: begin
        if ((st_data & file_info[14 + 4 * a]) !== (file_info[13 + 4 * a] & file_info[14 + 4 * a])) begin
          fail($sformatf("read %0d of %s: st_data 0x%08x, the model reads 0x%08x under mask 0x%08x", a,
                         register_name(int'(file_info[12 + 4 * a])), st_data, file_info[13 + 4 * a],
                         file_info[14 + 4 * a]));
        end
      end
      A_DESCRAMBLER: check_descrambler();
      A_WATCH_STATUS: begin
        watch_status_mask = 32'(a);
        watch_status_value = 32'(b);
      end
      A_NOTE: note(action_text[i]);
      A_SER_PERIOD: ser_period = x;
      A_ALIGNED_FALLS: begin
        for (int n = 0; n < a && st_aligned === 1'b1; n++) begin
          core_tick();
        end
        if (st_aligned === 1'b1) begin
          fail($sformatf("st_aligned did not fall within %0d core cycles of %s", a, action_text[i]));
        end
      end
      A_WAIT_PINS: begin
        // b holds the mask in bits 5:0 and the awaited value in bits 13:8
        waited = 0;
        while (waited < a && ({st_error, st_aligned, st_lock} & 6'(b)) !== 6'(b >> 8)) begin
          core_tick();
          waited++;
        end
        if (({st_error, st_aligned, st_lock} & 6'(b)) !== 6'(b >> 8)) begin
          fail($sformatf("%s: st_error %b, st_aligned %b, st_lock %b after %0d core cycles", action_text[i], st_error,
                         st_aligned, st_lock, a));
        end
        pins_longest = (waited > pins_longest) ? waited : pins_longest;
      end
      A_LONGEST: begin
        note($sformatf("%s: at most %0d core cycles", action_text[i], pins_longest));
        pins_longest = 0;
      end
      A_SER_STOP: begin
        ser_stopped = (a != 0);
        note(a != 0 ? "clk_ser stops" : "clk_ser runs again");
      end
      A_CORE_SWEEP: core_sweep(a, x);
      A_SER_BURST: begin
        // clk_ser runs until lane 0 has loaded the given number of data blocks, then stops again
        blocks = 0;
        waited = 0;
        ser_stopped = 1'b0;
        while (blocks < a && waited < 200) begin
          @(posedge clk_ser);
          #(0.05);
          waited++;
          if (ln_hdr[0] == 2'b01) begin
            blocks++;
          end
        end
        ser_stopped = 1'b1;
        note($sformatf("clk_ser runs for %0d cycles and sends %0d data blocks", waited, blocks));
        if (blocks != a) begin
          fail($sformatf("clk_ser sent %0d data blocks in %0d cycles, not %0d", blocks, waited, a));
        end
      end
      A_WAIT_STATUS: begin
        waited = 0;
        while (waited < a && st_data !== 32'(b)) begin
          core_tick();
          waited++;
        end
        if (st_data !== 32'(b)) begin
          fail($sformatf("%s: st_data 0x%08x after %0d core cycles, expected 0x%0x", action_text[i], st_data, a, b));
        end else begin
          note($sformatf("st_data shows 0x%0x %0d core cycles after the wait for %s began", b, waited,
                         action_text[i]));
        end
      end
      A_LANE_GAPS: begin
        for (int k = 0; k < lane_count; k++) begin
          lane_gaps[k] = a;
        end
      end
      A_LANES_REACH: begin
        // every lane carries the middle of frame a within b core cycles, and the lanes agree on their gaps
        target = frame_forwarded[a] + frame_words / 2;
        waited = 0;
        while (waited < b && lane_pointer[0] <= target) begin
          core_tick();
          waited++;
        end
        if (lane_pointer[0] <= target) begin
          fail($sformatf("lane 0 reached word %0d, not frame %0d at word %0d, within %0d core cycles after %s",
                         lane_pointer[0], a, target, b, action_text[i]));
        end else begin
          note($sformatf("lanes reach frame %0d %0d core cycles after %s", a, waited, action_text[i]));
        end
        repeat (16) core_tick();
        lanes_settle(action_text[i], 1'b1);
        for (int k = 0; k < lane_count; k++) begin
          lane_gaps[k] = 0;
        end
      end
      A_FRAME_SEEN: begin
        // lane 0 carried words 0 to b - 1 of frame a and no other word of it
        target = frame_forwarded[a];
        seen = 0;
        prefix = 1'b1;
        for (int w = 0; w < frame_words; w++) begin
          seen += lane_seen[target + w] ? 1 : 0;
          if (lane_seen[target + w] != (w < b)) begin
            prefix = 1'b0;
          end
        end
        note($sformatf("lane 0 carried %0d words of frame %0d, %s", seen, a, action_text[i]));
        if (!prefix) begin
          fail($sformatf("lane 0 carried %0d words of frame %0d, expected its first %0d words, %s", seen, a, b,
                         action_text[i]));
        end
      end
      A_OVERFLOW: overflow_group(a);
      default: fail("unknown action");
    endcase
  endtask

  task automatic run_actions();
    start_link();
    for (int i = 0; i < action_count; i++) begin
      if (action_frame[i] == LINE) begin
        wait_lines(action_word[i]);
      end
      if (action_frame[i] >= 0) begin
        if (passed(action_frame[i], action_word[i] + 8)) begin
          fail($sformatf("action %0d (kind %0d) reached after its word %0d of frame %0d had passed", i,
                         action_kind[i], action_word[i], action_frame[i]));
        end
        wait_sent(action_frame[i], action_word[i]);
      end
      wait_core(action_delay[i]);
      perform(i);
    end
    if (next_check != read_count) begin
      fail($sformatf("%0d of %0d reads were never checked", read_count - next_check, read_count));
    end
    finish_run();
  endtask

  task automatic finish_run();
    final_lane_checks();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors in %s)", errors, test_name);
    end
    $finish;
  endtask

  // RUN PLANS
  localparam int BRING_UP_FRAMES = 16;     // training end to the first forwarded frame is 7 to 12 frames
  // The first configuration frame after bring-up clears the flags and counters of a realignment at start,
  // which is allowed when the slices lock on different frames.
  function automatic int plan_bring_up();
    int f;
    add_segment();
    void'(add_data(BRING_UP_FRAMES));
    f = add_config();
    cfg_write(f, ERROR_FLAGS, 32'hFF);
    cfg_write(f, TOP_CONTROL, 32'h2);
    void'(add_data(2));
    act(0, A_LINK_UP, 9000);
    act_at(f, 0, 0, A_NOTE, 0, 0, 0.0, "configuration frame clearing the flags of bring-up");
    act_at(f, 63, 30, A_CLEAN, 1);
    return f;
  endfunction

  function automatic void random_wire_lags();
    string text;
    for (int s = 0; s < slice_count; s++) begin
      text = "";
      for (int w = 0; w < wire_count; w++) begin
        wire_lag[s][w] = int'(random32() % 16);
        text = {text, $sformatf(" %0d", wire_lag[s][w])};
      end
      note($sformatf("slice %0d wire lags in bits:%s", s, text));
    end
  endfunction

  function automatic void set_lags(int lag0, int lag1, int lag2, int lag3);
    lag_words[0] = lag0;
    lag_words[1] = lag1;
    lag_words[2] = lag2;
    lag_words[3] = lag3;
  endfunction

  // sustained traffic for the throughput figure and the power activity
  function automatic void plan_workload();
    set_lags(3, 0, 11, 6);
    for (int s = 0; s < slice_count; s++) begin
      set_slice_clock(s, 300.0, 0.13 + 0.17 * s);
    end
    load_set("workload");
    act(0, A_DESCRAMBLER);
    act(0, A_LINK_UP, 8000);
    act(256, A_THROUGHPUT, 8192);
    act(0, A_ALL_FORWARDED, 4000);
  endfunction

  // row 4 of the review against the reference model: data, configuration and data frames in a row
  function automatic void plan_config_set();
    int next_realign;
    set_lags(0, 7, 3, 12);
    set_slice_clock(0, -300.0, 0.15);
    set_slice_clock(1, 0.0, 0.41);
    set_slice_clock(2, 100.0, 0.22);
    set_slice_clock(3, 300.0, 0.63);
    load_set("config");
    act(0, A_LINK_UP, 8000);
    next_realign = 0;
    for (int r = 0; r < file_read_count; r++) begin
      while (next_realign < realign_count && realign_line[next_realign] < int'(file_info[11 + 4 * r])) begin
        act_at(LINE, realign_line[next_realign], 0, A_RUNNING, 0);
        act(0, A_HUNT, 1, 0);
        act(0, A_ALIGNED_FALLS, 200, 0, 0.0, "CONTROL.realign");
        act(200, A_SETTLE, 0, 0, 0.0, "CONTROL.realign from the vector set");
        act(0, A_RUNNING, 1);
        next_realign++;
      end
      act_at(LINE, int'(file_info[11 + 4 * r]), 0, A_FILE_READ, r);
    end
    act(0, A_ALL_FORWARDED, 4000);
  endfunction

  // row 4 and row 5 of the review on generated traffic, and the packet rules
  function automatic void plan_writes();
    int f;
    int r;
    int f_burst, f_clear, f_crc, f_end, f_busy;

    set_lags(5, 0, 9, 2);
    set_slice_clock(0, 120.0, 0.17);
    set_slice_clock(1, -250.0, 0.52);
    set_slice_clock(2, 40.0, 0.31);
    set_slice_clock(3, 280.0, 0.77);
    random_wire_lags();
    void'(plan_bring_up());

    f = add_config();
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    void'(cfg_read(f, STATUS_SELECT, 32'(STATUS_SELECT)));
    void'(cfg_read(f, 'h00B, 32'h0));
    void'(cfg_read(f, partition_address(0, MAP), 32'd31));
    void'(cfg_read(f, partition_address(0, STATUS), SLICE_RUNNING));
    cfg_reads_done(f);
    void'(add_data(1));

    // the CRC and sequence chains skip the configuration frames between data frames
    f = add_config();
    for (int s = 0; s < slice_count; s++) begin
      void'(cfg_read(f, partition_address(s, CRC_ERRORS), 32'h0));
    end
    void'(cfg_read(f, partition_address(0, SEQUENCE_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(1, SEQUENCE_ERRORS), 32'h0));
    cfg_reads_done(f);
    void'(add_data(1));
    f = add_config();
    void'(cfg_read(f, partition_address(2, SEQUENCE_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(3, SEQUENCE_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(1, WIRE_LOCK), 32'h7FFFF));
    void'(cfg_read(f, partition_address(2, FAILED), 32'h0));
    void'(cfg_read(f, partition_address(3, OVERFLOWS), 32'h0));
    void'(cfg_check(f, CONFIG_WRITES, R_WRITES, 32'h0));
    cfg_reads_done(f);
    void'(add_data(1));

    // back-to-back writes to each partition, a bad CRC and addresses that must write nothing
    f_burst = add_config();
    cfg_write(f_burst, partition_address(0, CONTROL), 32'h4);
    cfg_write(f_burst, partition_address(0, CONTROL), 32'h1);
    cfg_write(f_burst, partition_address(1, CONTROL), 32'h4);
    cfg_write(f_burst, partition_address(1, CONTROL), 32'h0);
    cfg_write(f_burst, partition_address(2, CONTROL), 32'h4);
    cfg_write(f_burst, partition_address(2, MAP), 32'h3);
    cfg_write(f_burst, partition_address(3, CONTROL), 32'h4);
    cfg_write(f_burst, partition_address(3, CONTROL), 32'h1);
    cfg_bad_crc(f_burst, SCRATCH, 32'hBAD0_BAD0);
    cfg_nop(f_burst, 1);
    cfg_write(f_burst, 'hF002, 32'h009);
    cfg_write(f_burst, 'h500, 32'h0);
    cfg_write(f_burst, 'h110, 32'h1);
    cfg_write(f_burst, 'h10A, 32'hFFFF_FFFF);
    cfg_write(f_burst, 'h00C, 32'h1);
    cfg_pad(f_burst, 30);
    cfg_write(f_burst, partition_address(0, MAP), 32'h7);
    void'(cfg_read(f_burst, CONFIG_DROPPED, 32'd4));
    void'(cfg_read(f_burst, CONFIG_CRC_ERRORS, 32'd1));
    cfg_reads_done(f_burst);
    act_at(f_burst, 1, 0, A_CLEAN, 0);
    void'(add_data(1));
    f = add_config();
    void'(cfg_read(f, ERROR_FLAGS, 32'h06));
    for (int s = 0; s < slice_count; s++) begin
      void'(cfg_read(f, partition_address(s, CONTROL), 32'h4));
    end
    void'(cfg_read(f, partition_address(0, MAP), 32'd31));
    cfg_reads_done(f);
    act_after_frame(f, A_PINS, 6'h20, 6'h20, 0.0, "ERROR_FLAGS holds configuration errors");
    void'(add_data(1));
    f = add_config();
    void'(cfg_read(f, partition_address(2, MAP), 32'd31));
    void'(cfg_check(f, partition_address(0, PRBS_ERRORS), R_NONZERO, 32'h0));
    void'(cfg_check(f, partition_address(1, PRBS_ERRORS), R_NONZERO, 32'h0));
    void'(cfg_read(f, partition_address(0, WIRE_LOCK), 32'h7FFFF));
    void'(cfg_check(f, CONFIG_WRITES, R_WRITES, 32'h0));
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    cfg_reads_done(f);
    void'(add_data(1));

    // clear the flags by writing ones, clear the counters, stop the live checks and clear their flags twice
    f_clear = add_config();
    cfg_write(f_clear, ERROR_FLAGS, 32'h06);
    cfg_write(f_clear, TOP_CONTROL, 32'h2);
    for (int s = 0; s < slice_count; s++) begin
      cfg_write(f_clear, partition_address(s, CONTROL), 32'h8);
    end
    cfg_pad(f_clear, 22);
    for (int s = 0; s < slice_count; s++) begin
      cfg_write(f_clear, partition_address(s, CONTROL), 32'h8);
    end
    void'(cfg_read(f_clear, ERROR_FLAGS, 32'h0));
    void'(cfg_read(f_clear, CONFIG_DROPPED, 32'h0));
    void'(cfg_read(f_clear, CONFIG_CRC_ERRORS, 32'h0));
    cfg_reads_done(f_clear);
    act_after_frame(f_clear, A_CLEAN, 1);
    void'(add_data(1));
    f = add_config();
    void'(cfg_read(f, partition_address(0, PRBS_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(3, PRBS_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(0, CONTROL), 32'h0));
    void'(cfg_check(f, CONFIG_WRITES, R_WRITES, 32'h0));
    void'(cfg_read(f, partition_address(1, CRC_ERRORS), 32'h0));
    cfg_reads_done(f);
    void'(add_data(2));

    // a header CRC error on slice 2 and a sequence jump on slice 3, both still forwarded
    f_crc = add_data(1);
    crc_flip[f_crc][2] = 1'b1;
    act_at(f_crc, 0, 0, A_CLEAN, 0);
    void'(add_data(1));
    f = add_data(1);
    sequence_jump[f][3] = 1;
    void'(add_data(1));
    f = add_config();
    void'(cfg_read(f, partition_address(2, CRC_ERRORS), 32'd1));
    void'(cfg_read(f, partition_address(3, SEQUENCE_ERRORS), 32'd1));
    void'(cfg_read(f, ERROR_FLAGS, 32'hC0));
    void'(cfg_read(f, partition_address(2, SEQUENCE_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(3, CRC_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(0, CRC_ERRORS), 32'h0));
    cfg_reads_done(f);
    void'(add_data(1));
    f_end = add_config();
    cfg_write(f_end, ERROR_FLAGS, 32'hC0);
    cfg_write(f_end, partition_address(2, CONTROL), 32'h8);
    cfg_pad(f_end, 18);
    void'(cfg_read(f_end, ERROR_FLAGS, 32'h0));
    void'(cfg_read(f_end, partition_address(2, CRC_ERRORS), 32'h0));
    void'(cfg_read(f_end, partition_address(3, SEQUENCE_ERRORS), 32'd1));
    cfg_reads_done(f_end);
    act_after_frame(f_end, A_CLEAN, 1);
    void'(add_data(2));

    // a second write to a partition two to four packets after the first finds it busy
    f_busy = add_config();
    cfg_pad(f_busy, 4);
    cfg_write(f_busy, partition_address(0, CONTROL), 32'h4);
    cfg_write(f_busy, partition_address(1, CONTROL), 32'h4);
    cfg_write(f_busy, partition_address(0, CONTROL), 32'h0);
    cfg_write(f_busy, partition_address(1, CONTROL), 32'h0);
    cfg_write(f_busy, partition_address(2, CONTROL), 32'h4);
    cfg_write(f_busy, partition_address(3, CONTROL), 32'h4);
    cfg_nop(f_busy, 1);
    cfg_write(f_busy, partition_address(2, CONTROL), 32'h0);
    cfg_write(f_busy, partition_address(3, CONTROL), 32'h0);
    cfg_pad(f_busy, 30);
    void'(cfg_read(f_busy, CONFIG_DROPPED, 32'd4));
    cfg_reads_done(f_busy);
    act_at(f_busy, 1, 0, A_CLEAN, 0);
    void'(add_data(1));
    f = add_config();
    for (int s = 0; s < slice_count; s++) begin
      void'(cfg_read(f, partition_address(s, CONTROL), 32'h4));
    end
    void'(cfg_read(f, ERROR_FLAGS, 32'h04));
    void'(cfg_check(f, CONFIG_WRITES, R_WRITES, 32'h0));
    cfg_reads_done(f);
    void'(add_data(2));
    f = plan_override_in_band();
    act_after_frame(f + 2, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // A map override sent in band onto a spare that locked on its own. Slice 1's data and DBI wires lag 0 to 7 bits
  // and its spare, which carries a copy of logical wire 12, lags 13 bits, so the spare presents its marker a word
  // after the rest. One configuration frame writes MAP = 12 and then CONTROL.map_override, placed so that the
  // change reaches the slice in the next data frame, and a later one clears the override. Every word must reach
  // the lanes right, and slice 1 must keep its lock and count no loss.
  localparam int OVERRIDE_LAGS [19] = '{4, 2, 7, 3, 0, 0, 4, 7, 3, 1, 1, 7, 5, 1, 2, 6, 3, 4, 13};

  function automatic int plan_override_in_band();
    int f;
    for (int w = 0; w < wire_count; w++) begin
      wire_lag[1][w] = OVERRIDE_LAGS[w];
    end
    spare_copy[1] = 12;
    note("slice 1 wire lags in bits: 4 2 7 3 0 0 4 7 3 1 1 7 5 1 2 6 3 4 13, wire 12 copied onto the spare");
    for (int step = 0; step < 2; step++) begin
      f = add_config();
      cfg_pad(f, 20);
      cfg_write(f, partition_address(1, MAP), 32'd12);
      cfg_pad(f, 42);
      cfg_write(f, partition_address(1, CONTROL), step == 0 ? 32'h1 : 32'h0);
      void'(add_data(2));
      f = add_config();
      void'(cfg_read(f, partition_address(1, MAP), step == 0 ? 32'd12 : 32'd31));
      void'(cfg_read(f, partition_address(1, LOCK_LOSSES), 32'h0));
      void'(cfg_read(f, partition_address(1, CRC_ERRORS), 32'h0));
      void'(cfg_read(f, partition_address(1, WIRE_LOCK), 32'h7FFFF));
      cfg_reads_done(f);
      void'(add_data(2));
    end
    return f;
  endfunction

  // row 6 of the review for the serial side, and serial resets swept over a FIFO crossing
  function automatic void plan_ser_reset();
    int f;
    int r;
    int f_reset, f_clear, f_calibrate, f_sweep, f_last;

    set_lags(0, 14, 6, 21);
    set_slice_clock(0, 300.0, 0.11);
    set_slice_clock(1, 150.0, 0.48);
    set_slice_clock(2, -200.0, 0.29);
    set_slice_clock(3, 0.0, 0.66);
    random_wire_lags();
    void'(plan_bring_up());

    f = add_config();
    void'(cfg_read(f, LANE_DROPPED, 32'h0));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    cfg_reads_done(f);
    f_reset = add_data(6);
    f = add_config();
    r = cfg_check(f, LANE_DROPPED, R_GAP, 32'h0);
    read_a[r] = 150;
    read_b[r] = 16;
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, ERROR_FLAGS, 32'h08));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f);
    void'(add_data(1));
    f_clear = add_config();
    cfg_write(f_clear, ERROR_FLAGS, 32'h08);
    cfg_write(f_clear, TOP_CONTROL, 32'h2);
    void'(cfg_read(f_clear, LANE_DROPPED, 32'h0));
    void'(cfg_read(f_clear, ERROR_FLAGS, 32'h0));
    cfg_reads_done(f_clear);
    void'(add_data(2));
    f_calibrate = add_data(1);
    f_sweep = add_data(2 * sweep_count);
    void'(add_data(1));
    f_last = add_config();
    r = cfg_check(f_last, LANE_DROPPED, R_GAP, 32'h0);
    read_a[r] = 1;
    read_b[r] = 4 * sweep_count;
    void'(cfg_read(f_last, ERROR_FLAGS, 32'h08));
    void'(cfg_read(f_last, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f_last, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f_last);
    void'(add_data(2));

    // 200 core cycles of serial reset in mid-traffic, with the deskew read kept going
    act_at(f_reset + 1, 10, 0, A_CLEAN, 0);
    act(0, A_HUNT, 0, 1);
    act(0, A_SER, 0);
    act(20, A_STATUS, 32'h20, 32'h20, 0.0, "STATUS during the serial reset");
    act(180, A_STATUS, 32'h3F, 32'h3F, 0.0, "STATUS at the end of the serial reset");
    act(0, A_SER, 1);
    act(0, A_RESUMED, 400, 0, 0.0, "the serial reset");
    act_after_frame(f_clear, A_CLEAN, 1);

    // 10 ns serial resets stepped one clk_ser cycle at a time across the crossing of one word
    act_at(f_calibrate, 20, 0, A_CALIBRATE_LANE);
    act(0, A_CLEAN, 0);
    for (int i = 0; i < sweep_count; i++) begin
      act_at(f_sweep + 2 * i, 20, 0, A_MARK);
      act(0, A_WAIT_LANE, sweep_count - i);
      act(0, A_HUNT, 0, 1);
      act(0, A_PULSE_SER, 0, 0, 10.0);
      act(48, A_SETTLE, 0, 0, 0.0, $sformatf("serial reset %0d clk_ser cycles ahead of a word", sweep_count - i));
    end
    act_after_frame(f_last + 2, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // row 6 of the review for one slice, slice resets swept over a configuration write into a partition, and skip
  // word errors on slice 2
  localparam int TRIALS = 10;
  localparam int TRIAL_FRAMES = 16;       // a slice relocks and the top realigns within about fourteen frames
  localparam int WRITE_PACKET = 52;

  function automatic void plan_slice_reset();
    int f;
    int r;
    int f_reset, f_calibrate, f_final, reference, control, losses;
    int trial_frame [TRIALS];
    int trial_partition;
    int trial_offset;
    logic [31:0] trial_value;
    int first_offset;

    first_offset = -10;
    if ($value$plusargs("offset=%d", first_offset)) begin
    end

    set_lags(2, 8, 0, 13);
    set_slice_clock(0, 200.0, 0.19);
    set_slice_clock(1, -150.0, 0.37);
    set_slice_clock(2, 50.0, 0.58);
    set_slice_clock(3, 300.0, 0.21);
    random_wire_lags();
    stuck_wire[1] = 5;
    spare_copy[1] = 5;
    stuck_wire[3] = 12;
    spare_copy[3] = 12;
    void'(plan_bring_up());

    f = add_config();
    void'(cfg_read(f, partition_address(1, MAP), 32'd5));
    void'(cfg_read(f, partition_address(1, FAILED), 32'h20));
    void'(cfg_read(f, partition_address(3, MAP), 32'd12));
    void'(cfg_read(f, partition_address(3, FAILED), 32'h1000));
    void'(cfg_read(f, partition_address(1, STATUS), SLICE_RUNNING));
    void'(cfg_read(f, partition_address(0, MAP), 32'd31));
    cfg_reads_done(f);
    f_reset = add_data(18);
    f = add_config();
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, partition_address(2, STATUS), SLICE_RUNNING));
    void'(cfg_read(f, partition_address(2, OVERFLOWS), 32'h0));
    void'(cfg_read(f, partition_address(2, CRC_ERRORS), 32'h0));
    void'(cfg_read(f, partition_address(2, SEQUENCE_ERRORS), 32'h0));
    void'(cfg_check(f, partition_address(2, LOCK_LOSSES), R_NOTE, 32'h0));
    cfg_reads_done(f);
    void'(add_data(1));
    f_calibrate = add_config();
    void'(cfg_check(f_calibrate, ERROR_FLAGS, R_NOTE, 32'h0));
    cfg_reads_done(f_calibrate);
    cfg_pad(f_calibrate, WRITE_PACKET);
    cfg_write(f_calibrate, partition_address(1, CONTROL), 32'h0);
    void'(add_data(2));

    // 200 core cycles of reset on slice 2 alone in mid-traffic
    act_at(f_reset + 1, 10, 0, A_RUNNING, 0);
    act(0, A_CLEAN, 0);
    act(0, A_HUNT, 1, 0);
    act(0, A_SLICE, 2, 0);
    act(40, A_PINS, 6'h14, 6'h00, 0.0, "slice 2 in reset");
    act(0, A_STATUS, 32'h14, 32'h0, 0.0, "STATUS with slice 2 in reset");
    act(160, A_SLICE, 2, 1);
    act(0, A_RESUMED, 1500, 0, 0.0, "the reset of slice 2");
    act(0, A_RUNNING, 1);

    // 10 ns slice resets stepped one core cycle at a time from first_offset cycles after the write shows busy
    reference = 2 + WRITE_PACKET - 20;
    act_at(f_calibrate, reference, 0, A_CALIBRATE_BUSY, 1);
    control = -1;
    for (int t = 0; t < trial_count; t++) begin
      trial_frame[t] = add_config();
      if (t > 0) begin
        control = cfg_check(trial_frame[t], partition_address(trial_partition, CONTROL), R_NONE, 32'h0);
        r = cfg_check(trial_frame[t], CONFIG_DROPPED, R_TRIAL, trial_value);
        read_reference[r] = control;
        read_a[r] = trial_partition;
        read_b[r] = trial_offset;
        void'(cfg_read(trial_frame[t], partition_address(trial_partition, STATUS), SLICE_RUNNING));
        cfg_reads_done(trial_frame[t]);
      end
      trial_partition = (t % 2 == 0) ? 1 : 3;
      trial_offset = first_offset + t;
      trial_value = (t % 4 < 2) ? 32'h4 : 32'h0;
      cfg_pad(trial_frame[t], WRITE_PACKET);
      cfg_write(trial_frame[t], partition_address(trial_partition, CONTROL), trial_value);
      void'(add_data(TRIAL_FRAMES));
      act_at(trial_frame[t], reference, 0, A_MARK);
      act(0, A_WAIT_BUSY, trial_offset);
      act(0, A_RUNNING, 0);
      act(0, A_HUNT, 1, 0);
      act(0, A_PULSE_SLICE, trial_partition, 0, 10.0);
      act(0, A_RESUMED, 1500, 0, 0.0,
          $sformatf("the reset of slice %0d %0d cycles from its write", trial_partition, trial_offset));
      act(0, A_RUNNING, 1);
    end
    f_final = add_config();
    control = cfg_check(f_final, partition_address(trial_partition, CONTROL), R_NONE, 32'h0);
    r = cfg_check(f_final, CONFIG_DROPPED, R_TRIAL, trial_value);
    read_reference[r] = control;
    read_a[r] = trial_partition;
    read_b[r] = trial_offset;
    void'(cfg_read(f_final, partition_address(trial_partition, STATUS), SLICE_RUNNING));
    void'(cfg_read(f_final, partition_address(1, MAP), 32'd5));
    void'(cfg_read(f_final, partition_address(3, MAP), 32'd12));
    void'(cfg_read(f_final, DESKEW_ERRORS, 32'h0));
    cfg_reads_done(f_final);
    void'(add_data(TRIAL_FRAMES));

    // slices 0 and 2 alone for 10 ns in mid-traffic
    if (first_offset >= 0) begin
      for (int n = 0; n < 2; n++) begin
        f = add_data(1);
        act_at(f, 30, 0, A_RUNNING, 0);
        act(0, A_HUNT, 1, 0);
        act(0, A_PULSE_SLICE, 2 * n, 0, 10.0);
        act(0, A_RESUMED, 1500, 0, 0.0, $sformatf("the 10 ns reset of slice %0d", 2 * n));
        act(0, A_RUNNING, 1);
        void'(add_data(TRIAL_FRAMES));
      end
      f = add_config();
      void'(cfg_read(f, partition_address(0, STATUS), SLICE_RUNNING));
      void'(cfg_read(f, partition_address(2, STATUS), SLICE_RUNNING));
      void'(cfg_read(f, partition_address(0, OVERFLOWS), 32'h0));
      void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
      cfg_reads_done(f);
      void'(add_data(2));
    end

    // One bit of one skip word flipped on slice 2. On data wire 5 and on DBI wire 16 the slice drops its lock,
    // the top realigns with no deskew error, and the lanes resume at a marker with no word shifted. On the spare,
    // which slice 2 does not map, the word is still a skip word and nothing changes.
    f = add_config();
    cfg_write(f, ERROR_FLAGS, 32'hFF);
    cfg_write(f, partition_address(2, CONTROL), 32'h8);
    cfg_pad(f, 20);
    void'(cfg_read(f, partition_address(2, LOCK_LOSSES), 32'h0));
    cfg_reads_done(f);
    act_after_frame(f, A_CLEAN, 1);
    void'(add_data(2));
    losses = -1;
    for (int n = 0; n < 2; n++) begin
      f = add_data(1);
      skip_flip[f][2] = (n == 0) ? 8 * 5 + 3 : 8 * 16;
      for (int s = 0; s < slice_count; s++) begin
        extra_skips[f][s] = 1;
      end
      act_at(f - 1, 40, 0, A_RUNNING, 0);
      act(0, A_CLEAN, 0);
      act(0, A_HUNT, 1, 0);
      act(0, A_WAIT_PINS, 200, 'h04, 0.0, "lock of slice 2 after its skip error");
      act(0, A_ALIGNED_FALLS, 20, 0, 0.0, "the lock loss of slice 2");
      act(0, A_RESUMED, 1500, 0, 0.0, $sformatf("the skip error on wire %0d of slice 2", skip_flip[f][2] / 8));
      act(0, A_RUNNING, 1);
      void'(add_data(TRIAL_FRAMES));
      f = add_config();
      losses = cfg_check(f, partition_address(2, LOCK_LOSSES), R_AT_LEAST, 32'(n + 1));
      void'(cfg_read(f, ERROR_FLAGS, 32'h40));
      void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
      void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
      cfg_reads_done(f);
      cfg_write(f, ERROR_FLAGS, 32'h40);
      act_after_frame(f, A_CLEAN, 1);
      void'(add_data(2));
    end
    f = add_data(1);
    skip_flip[f][2] = 8 * 18 + 6;
    for (int s = 0; s < slice_count; s++) begin
      extra_skips[f][s] = 1;
    end
    void'(add_data(2));
    f = add_config();
    read_reference[cfg_check(f, partition_address(2, LOCK_LOSSES), R_SAME, 32'h0)] = losses;
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    cfg_reads_done(f);
    void'(add_data(2));
    // elastic-buffer overflows on slices 0 and 3
    if (first_offset < 0) begin
      plan_overflow();
    end
    act_after_frame(frame_count - 1, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // ELASTIC-BUFFER OVERFLOW
  // A burst of slice clock at twice the core rate, with no skip word in it, fills one slice's elastic buffer until
  // it overflows. The calibration lets the burst run into a gap of skip words after a frame, so the buffer
  // overflows in the burst only when it is full by the frame's last word, and the latest start that still
  // overflows drops exactly that word. The slice runs at the core's rate and phase, and slow edges ahead of every
  // burst leave the buffer at its lowest fill, so each burst drops the word at that distance after its start.
  // A second calibration after the cases must find the same distance.
  localparam int BURST_EDGES = 32;         // sends 16 words more than the core reads meanwhile
  localparam int SLOW_AHEAD = 24;          // edges at 1.5 core periods, 12 words, ahead of the burst
  localparam int SLOW_AFTER = 8;           // and 4 words after it, so that the slice ends where it started
  localparam int SETTLE_EDGES = 8;         // edges at the core's rate between the slow ones and the burst
  localparam int CALIBRATION_GAP = 40;     // skip words on every slice after a calibration frame
  localparam int RELOCK_FRAMES = 16;       // a slice relocks and the top realigns within about fourteen frames
  localparam int MAX_TRIES = 8;
  localparam int MAX_SLOTS = 64;
  localparam int MAX_GROUPS = 2;
  localparam int DROP_KINDS = 5;
  localparam int NEAR_DISTANCE = -8;       // range of the calibration's search
  localparam int FAR_DISTANCE = 40;
  localparam real BURST_PHASE = 0.45;      // clk_slc rises this part of a core period after clk_core

  // the word that a burst drops, and the order of the cases
  localparam int DROP_CONFIG = 0;          // header of a configuration frame
  localparam int DROP_LAST = 1;            // last payload word ahead of a data frame
  localparam int DROP_MARKER = 2;
  localparam int DROP_HEADER = 3;
  localparam int DROP_PAYLOAD = 4;         // payload word after the header
  localparam int DROP_GAP = 5;             // last payload word ahead of the calibration gap

  int slot_count = 0;
  int slot_frame [MAX_SLOTS];              // frame ahead of the damaged one, or the damaged one for the last word
  int slot_kind [MAX_SLOTS];
  int group_count = 0;
  int group_slice [MAX_GROUPS];
  int group_first [MAX_GROUPS][2];         // calibrations ahead of and after the cases
  int group_slots [MAX_GROUPS][2];
  int group_case [MAX_GROUPS][DROP_KINDS];
  int group_status [MAX_GROUPS][DROP_KINDS];       // register on st_data during each case
  int group_clear [MAX_GROUPS][DROP_KINDS + 3];    // configuration frames that clear the flags
  int group_tally [MAX_GROUPS][2][3];      // reads of OVERFLOWS, LOCK_LOSSES and ERROR_FLAGS after each calibration
  int drop_distance [4] = '{default: NEAR_DISTANCE - 1};   // no guess
  int held_first [MAX_GROUPS][DROP_KINDS]; // expected words that each case's gap left out
  int held_last [MAX_GROUPS][DROP_KINDS];

  function automatic int drop_word(int kind);
    case (kind)
      DROP_MARKER: return 0;
      DROP_HEADER, DROP_CONFIG: return 1;
      DROP_PAYLOAD: return 2;
      default: return frame_words - 1;
    endcase
  endfunction

  function automatic string drop_name(int kind);
    case (kind)
      DROP_CONFIG: return "configuration header";
      DROP_LAST: return "last payload word";
      DROP_MARKER: return "marker";
      DROP_HEADER: return "header";
      DROP_PAYLOAD: return "first payload word";
      default: return "last payload word ahead of the gap";
    endcase
  endfunction

  function automatic int damaged_frame(int slot);
    return (slot_kind[slot] == DROP_LAST || slot_kind[slot] == DROP_GAP) ? slot_frame[slot] : slot_frame[slot] + 1;
  endfunction

  // Two frames for one burst, with no skip word between them unless the slot calibrates. The configuration frame
  // of a slot writes SCRATCH with the value that must never arrive.
  function automatic int add_slot(int s, int kind, logic [31:0] lost);
    int first;
    int second;
    if (slot_count >= MAX_SLOTS) begin
      fail("too many overflow slots");
      return MAX_SLOTS - 1;
    end
    if ((frame_count + 1 - segment_first[segment_count - 1]) % 15 == 0) begin
      void'(add_data(1));
    end
    first = add_data(1);
    if (kind == DROP_CONFIG) begin
      second = add_config();
      cfg_write(second, SCRATCH, lost);
    end else begin
      second = add_data(1);
    end
    if (kind == DROP_GAP) begin
      for (int x = 0; x < slice_count; x++) begin
        extra_skips[second][x] = CALIBRATION_GAP;
      end
    end
    slot_frame[slot_count] = first;
    slot_kind[slot_count] = kind;
    slot_count++;
    return slot_count - 1;
  endfunction

  function automatic logic [31:0] scratch_value(int g, bit after);
    return (after ? 32'h5C0F_A000 : 32'h5C0F_B000) | 32'(g);
  endfunction

  // clear the flags and the slice's counters, then show the register that case k watches
  function automatic void overflow_prepare(int f, int g, int k, bit top_clear);
    int s;
    s = group_slice[g];
    cfg_write(f, ERROR_FLAGS, 32'hFF);
    if (top_clear) begin
      cfg_write(f, TOP_CONTROL, 32'h2);
    end
    cfg_write(f, partition_address(s, CONTROL), 32'h8);
    if (k == DROP_CONFIG) begin
      cfg_write(f, SCRATCH, scratch_value(g, 1'b0));
    end
    if (k == DROP_CONFIG + 1) begin
      cfg_write(f, SCRATCH, scratch_value(g, 1'b1));
    end
    cfg_write(f, STATUS_SELECT, (k >= 0 && k < DROP_KINDS) ? group_status[g][k] : TOP_STATUS);
  endfunction

  // the counts of a calibration, which the run fills in as the bursts go
  function automatic void tally_reads(int f, int g, int phase);
    int s;
    s = group_slice[g];
    group_tally[g][phase][0] = cfg_read(f, partition_address(s, OVERFLOWS), 32'h0);
    group_tally[g][phase][1] = cfg_read(f, partition_address(s, LOCK_LOSSES), 32'h0);
    group_tally[g][phase][2] = cfg_read(f, ERROR_FLAGS, 32'h0);
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f);
  endfunction

  function automatic void case_reads(int f, int g, int k);
    int s;
    int r;
    s = group_slice[g];

    // the whole frame after the lost one wrote SCRATCH
    if (k == DROP_CONFIG + 1) begin
      void'(cfg_read_plain(f, SCRATCH, scratch_value(g, 1'b1)));
    end
    // SCRATCH and CONFIG_WRITES as the whole frame ahead left them
    if (k == DROP_CONFIG) begin
      void'(cfg_read_plain(f, SCRATCH, scratch_value(g, 1'b0)));
      r = cfg_check(f, CONFIG_WRITES, R_KEPT_WRITES, 32'h0);
      read_a[r] = 1;
    end
    void'(cfg_read(f, partition_address(s, OVERFLOWS), 32'd1));
    void'(cfg_read(f, partition_address(s, LOCK_LOSSES), 32'd1));
    void'(cfg_read(f, ERROR_FLAGS, 32'h10 << s));
    if (k != DROP_CONFIG) begin
      void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
      void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    end
    cfg_reads_done(f);
  endfunction

  // A calibration, one case of each kind and a second calibration, all on slice s. A configuration frame ahead of
  // each step clears the flags and the slice's counters, and one after it reads them.
  function automatic void plan_overflow_group(int s, int calibration_slots, int confirm_slots);
    int g;
    int f;
    g = group_count;
    group_count++;
    group_slice[g] = s;
    for (int k = 0; k < DROP_KINDS; k++) begin
      held_first[g][k] = 0;
      held_last[g][k] = -1;
      group_status[g][k] = (k % 2 == 0) ? TOP_STATUS : partition_address(s, STATUS);
    end

    f = add_config();
    overflow_prepare(f, g, -1, 1'b1);
    group_clear[g][0] = f;
    act_at(f, 0, 0, A_OVERFLOW, g);
    void'(add_data(1));

    group_first[g][0] = slot_count;
    group_slots[g][0] = calibration_slots;
    for (int i = 0; i < calibration_slots; i++) begin
      void'(add_slot(s, DROP_GAP, 32'h0));
    end
    void'(add_data(RELOCK_FRAMES));
    f = add_config();
    tally_reads(f, g, 0);
    overflow_prepare(f, g, 0, 1'b0);
    group_clear[g][1] = f;
    void'(add_data(1));

    for (int k = 0; k < DROP_KINDS; k++) begin
      group_case[g][k] = add_slot(s, k, 32'hDEAD_0000 | 32'(g));
      void'(add_data(RELOCK_FRAMES));
      f = add_config();
      case_reads(f, g, k);
      overflow_prepare(f, g, k + 1, 1'b0);
      group_clear[g][k + 2] = f;
      void'(add_data(1));
    end

    group_first[g][1] = slot_count;
    group_slots[g][1] = confirm_slots;
    for (int i = 0; i < confirm_slots; i++) begin
      void'(add_slot(s, DROP_GAP, 32'h0));
    end
    void'(add_data(RELOCK_FRAMES));
    f = add_config();
    tally_reads(f, g, 1);
    overflow_prepare(f, g, -1, 1'b0);
    group_clear[g][DROP_KINDS + 2] = f;
    void'(add_data(2));
  endfunction

  // two slices, the one that carries the packets and the frame type, and another
  function automatic void plan_overflow();
    plan_overflow_group(0, 14, 6);
    plan_overflow_group(3, 6, 6);
  endfunction

  // word e of the expected stream as a count of frame words from frame 0, and the frame that holds it
  function automatic int expected_frame(int e);
    for (int f = 0; f < frame_count; f++) begin
      if (!frame_config[f] && e >= frame_forwarded[f] && e < frame_forwarded[f] + frame_words) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int expected_ordinal(int e);
    int f;
    f = expected_frame(e);
    return (f < 0) ? -1 : frame_words * f + e - frame_forwarded[f];
  endfunction

  // slice s rises the given part of a core period after clk_core, from a single longer cycle
  task automatic place_slice_phase(int s, real fraction);
    real offset;
    @(posedge clk_core);
    offset = $realtime;
    @(posedge clk_slc[s]);
    offset = fraction * core_period - ($realtime - offset);
    while (offset < 0.0) begin
      offset = offset + core_period;
    end
    slice_period[s] = core_period + offset;
    @(posedge clk_slc[s]);
    slice_period[s] = core_period;
  endtask

  task automatic clean_after(int f);
    wait_sent(f, 63);
    wait_core(30);
    if (st_error !== 1'b0) begin
      fail($sformatf("st_error is set after frame %0d cleared every error flag", f));
    end
    watch_error_clear = 1'b1;
  endtask

  // One burst on slice s from the moment its far end is to send stream word start. A burst that overflows must
  // show the slice unlocked on st_lock and on the status register that st_data shows, lower st_aligned, raise
  // st_error, and the lanes must resume at a frame marker with every slice in place. carried is then the last
  // expected word that lane 0 sent ahead of the gap.
  task automatic overflow_burst(int s, int start, int status_address, string what, output bit dropped,
                                output int carried);
    int waited;
    logic [3:0] others;
    watch_running = 1'b0;
    watch_error_clear = 1'b0;
    lanes_hunt(1'b1, 1'b0);
    while (sent[s] < start - SETTLE_EDGES - SLOW_AHEAD) begin
      @(posedge clk_slc[s]);
    end
    slice_period[s] = 1.5 * core_period;
    repeat (SLOW_AHEAD) @(posedge clk_slc[s]);
    slice_period[s] = core_period;
    while (sent[s] < start) begin
      @(posedge clk_slc[s]);
    end
    if (sent[s] != start) begin
      fail($sformatf("%s: the burst starts at stream word %0d, not %0d", what, sent[s], start));
    end
    slice_period[s] = core_period / 2.0;
    repeat (BURST_EDGES) @(posedge clk_slc[s]);
    slice_period[s] = 1.5 * core_period;
    repeat (SLOW_AFTER) @(posedge clk_slc[s]);
    slice_period[s] = core_period;

    waited = 0;
    while (st_lock[s] === 1'b1 && waited < 60) begin
      core_tick();
      waited++;
    end
    dropped = (st_lock[s] !== 1'b1);
    carried = -1;
    if (!dropped) begin
      lanes_settle(what, 1'b0);
      watch_running = 1'b1;
      return;
    end

    others = 4'hF & ~(4'h1 << s);
    if (st_lock !== others) begin
      fail($sformatf("%s: st_lock %b, expected %b", what, st_lock, others));
    end
    waited = 0;
    while (st_aligned === 1'b1 && waited < 20) begin
      core_tick();
      waited++;
    end
    if (st_aligned === 1'b1) begin
      fail($sformatf("st_aligned did not fall within 20 core cycles of the lock loss after %s", what));
    end
    wait_core(12);
    if (status_address == TOP_STATUS && (st_data & 32'h3F) !== 32'(others)) begin
      fail($sformatf("%s: STATUS 0x%08x, expected 0x%0x under mask 0x3f", what, st_data, others));
    end
    if (status_address != TOP_STATUS && (st_data & 32'h9) !== 32'h0) begin
      fail($sformatf("%s: partition %0d STATUS 0x%08x shows the slice locked or in reset", what, s, st_data));
    end
    waited = 0;
    while (st_error !== 1'b1 && waited < 100) begin
      core_tick();
      waited++;
    end
    if (st_error !== 1'b1) begin
      fail($sformatf("st_error did not rise within 100 core cycles after %s", what));
    end
    wait_resumed(what, 1500);
    watch_running = 1'b1;
    carried = resume_start[0] - resume_gap[0] - 1;
  endtask

  // a burst from stream word start can still be run on slice s
  function automatic bit burst_ahead(int s, int start);
    return sent[s] < start - SETTLE_EDGES - SLOW_AHEAD - 2;
  endfunction

  // The smallest distance ahead of the gap from which a burst drops a word, by halving the search's range or, with a
  // guess, by widening steps from it and then halving. Each try takes the next slot that is still ahead, since an
  // overflow costs a relock.
  task automatic overflow_calibrate(int g, int phase, int guess, output int distance);
    int s;
    int slot;
    int end_slot;
    int below;
    int above;
    int step;
    int d;
    int tries;
    int overflows;
    int carried;
    int resumed;
    bit dropped;
    string what;
    s = group_slice[g];
    slot = group_first[g][phase];
    end_slot = slot + group_slots[g][phase];
    below = NEAR_DISTANCE - 1;
    above = FAR_DISTANCE + 1;
    step = 1;
    d = (guess < NEAR_DISTANCE) ? below + (above - below) / 2 : guess;
    tries = 0;
    overflows = 0;
    distance = guess;
    while (above - below > 1) begin
      if (tries == MAX_TRIES) begin
        fail($sformatf("slice %0d: no drop placed on the last word ahead of a gap within %0d tries", s, MAX_TRIES));
        return;
      end
      while (slot < end_slot && !burst_ahead(s, frame_position[slot_frame[slot]][s] + frame_words - 1 - d)) begin
        slot++;
      end
      if (slot == end_slot) begin
        fail($sformatf("slice %0d: calibration frames ran out after %0d tries", s, tries));
        return;
      end
      what = $sformatf("a burst on slice %0d %0d words ahead of the gap after frame %0d", s, d, slot_frame[slot]);
      overflow_burst(s, frame_position[slot_frame[slot]][s] + frame_words - 1 - d, TOP_STATUS, what, dropped,
                     carried);
      tries++;
      slot++;
      if (dropped) begin
        overflows++;
        read_expect[group_tally[g][phase][0]] = 32'(overflows);
        read_expect[group_tally[g][phase][1]] = 32'(overflows);
        read_expect[group_tally[g][phase][2]] = 32'h10 << s;
        resumed = expected_frame(resume_start[0]);
        if (resumed <= slot_frame[slot - 1]) begin
          fail($sformatf("after %s the lanes resumed in frame %0d", what, resumed));
        end
        note($sformatf("%s drops a word, lane 0 last sent word %0d of frame %0d", what,
                       expected_ordinal(carried) % frame_words, expected_frame(carried)));
        above = d;
      end else begin
        note($sformatf("%s keeps the lock", what));
        below = d;
      end
      if (guess >= NEAR_DISTANCE && above > FAR_DISTANCE) begin
        d = below + step;
        step = 2 * step;
      end else if (guess >= NEAR_DISTANCE && below < NEAR_DISTANCE) begin
        d = above - step;
        step = 2 * step;
      end else begin
        d = below + (above - below) / 2;
      end
      d = (d > FAR_DISTANCE) ? FAR_DISTANCE : (d < NEAR_DISTANCE) ? NEAR_DISTANCE : d;
    end
    if (above > FAR_DISTANCE || below < NEAR_DISTANCE) begin
      fail($sformatf("slice %0d: no burst from %0d to %0d words ahead of a gap both dropped and kept a word", s,
                     NEAR_DISTANCE, FAR_DISTANCE));
      return;
    end
    distance = above;
    note($sformatf("slice %0d: a burst drops the word %0d words after its start (%0d tries, %0d overflows)", s,
                   distance, tries, overflows));
  endtask

  // one case: the burst must drop the chosen word, and the lanes must carry nothing from it on
  task automatic overflow_case(int g, int k, int distance);
    int s;
    int slot;
    int damaged;
    int target;
    int carried;
    int last;
    int resumed;
    bit dropped;
    string what;
    s = group_slice[g];
    slot = group_case[g][k];
    damaged = damaged_frame(slot);
    target = frame_words * damaged + drop_word(k);
    what = $sformatf("the %s of frame %0d dropped on slice %0d", drop_name(k), damaged, s);
    if (!burst_ahead(s, frame_position[damaged][s] + drop_word(k) - distance)) begin
      fail($sformatf("%s: its frames had passed when the case began", what));
      return;
    end
    overflow_burst(s, frame_position[damaged][s] + drop_word(k) - distance, group_status[g][k], what, dropped,
                   carried);
    if (!dropped) begin
      fail($sformatf("%s: the burst from %0d words ahead kept the lock", what, distance));
      return;
    end
    last = expected_ordinal(carried);
    resumed = expected_frame(resume_start[0]);
    note($sformatf("%s: lane 0 last sent word %0d of frame %0d, %0d words ahead of the drop, and resumed at frame %0d",
                   what, last % frame_words, last / frame_words, target - last, resumed));
    if (last >= target) begin
      fail($sformatf("%s: lane 0 sent word %0d of frame %0d", what, last % frame_words, last / frame_words));
    end
    if (resumed <= damaged) begin
      fail($sformatf("%s: the lanes resumed in frame %0d", what, resumed));
    end
    held_first[g][k] = carried + 1;
    held_last[g][k] = resume_start[0] - 1;
  endtask

  task automatic overflow_group(int g);
    int s;
    int distance;
    int later;
    s = group_slice[g];
    for (int x = 0; x < slice_count; x++) begin
      slice_period[x] = core_period;
    end
    place_slice_phase(s, BURST_PHASE);
    clean_after(group_clear[g][0]);

    overflow_calibrate(g, 0, drop_distance[s], distance);
    for (int x = 0; x < slice_count; x++) begin
      drop_distance[x] = distance;
    end
    clean_after(group_clear[g][1]);

    for (int k = 0; k < DROP_KINDS; k++) begin
      overflow_case(g, k, distance);
      clean_after(group_clear[g][k + 2]);
    end

    overflow_calibrate(g, 1, distance, later);
    if (later != distance) begin
      fail($sformatf("slice %0d: the drop moved from %0d to %0d words after the burst's start during the cases", s,
                     distance, later));
    end
    clean_after(group_clear[g][DROP_KINDS + 2]);

    // the words that each realignment dropped never reached the lanes afterwards
    for (int k = 0; k < DROP_KINDS; k++) begin
      for (int e = held_first[g][k]; e <= held_last[g][k] && e >= 0; e++) begin
        if (lane_seen[e]) begin
          fail($sformatf("slice %0d, %s case: lane 0 sent expected word %0d after the realignment dropped it", s,
                         drop_name(k), e));
          break;
        end
      end
    end
  endtask

  // core reset alone in mid-traffic during a partition write, from a random start
  function automatic void plan_core_reset();
    int f;
    int f_set, f_hit, f_first, f_second;
    int offset;

    offset = 3;
    if ($value$plusargs("offset=%d", offset)) begin
    end
    set_lags(4, 0, 17, 9);
    set_slice_clock(0, -50.0, 0.27);
    set_slice_clock(1, 250.0, 0.14);
    set_slice_clock(2, 300.0, 0.61);
    set_slice_clock(3, -300.0, 0.45);
    random_wire_lags();
    void'(plan_bring_up());

    f_set = add_config();
    cfg_pad(f_set, 30);
    cfg_write(f_set, partition_address(0, CONTROL), 32'h4);
    cfg_write(f_set, SCRATCH, 32'h5A5A_1234);
    cfg_write(f_set, partition_address(2, MAP), 32'd9);
    cfg_pad(f_set, 50);
    cfg_write(f_set, STATUS_SELECT, SCRATCH);
    void'(add_data(2));
    f_hit = add_config();
    cfg_pad(f_hit, 40);
    cfg_write(f_hit, partition_address(1, CONTROL), 32'h4);
    void'(add_data(3));

    add_segment();
    void'(add_data(BRING_UP_FRAMES));
    f_first = add_config();
    void'(cfg_read_plain(f_first, SCRATCH, 32'h0));
    void'(cfg_read(f_first, STATUS_SELECT, 32'(STATUS_SELECT)));
    void'(cfg_read(f_first, partition_address(0, CONTROL), 32'h0));
    void'(cfg_read(f_first, partition_address(2, MAP), 32'd31));
    void'(cfg_read(f_first, partition_address(1, CONTROL), 32'h0));
    void'(cfg_check(f_first, CONFIG_WRITES, R_WRITES, 32'h0));
    cfg_reads_done(f_first);
    void'(add_data(1));
    f_second = add_config();
    // bring-up may count lock losses and a deskew error, but no configuration or lane error
    void'(cfg_read(f_second, ERROR_FLAGS, 32'h0));
    read_mask[read_count - 1] = 32'h0E;
    void'(cfg_check(f_second, DESKEW_ERRORS, R_AT_MOST, 32'h1));
    void'(cfg_read(f_second, LANE_DROPPED, 32'h0));
    void'(cfg_read(f_second, CONFIG_DROPPED, 32'h0));
    void'(cfg_read(f_second, partition_address(1, STATUS), SLICE_RUNNING));
    void'(cfg_read(f_second, partition_address(0, PRBS_ERRORS), 32'h0));
    cfg_reads_done(f_second);
    void'(add_data(2));

    act_at(f_set, 2 + 30 - 20, 0, A_CALIBRATE_BUSY, 0);

    // clk_ser at 500 MHz for the two data frames ahead of the write, so that the FIFOs still hold some 30 words at
    // the core reset
    act_at(f_set, 63, 0, A_SER_PERIOD, 0, 0, 2.0);
    act_after_frame(f_set, A_STATUS, 32'hFFFF_FFFF, 32'h5A5A_1234, 0.0, "st_data showing SCRATCH");

    // 10 ns core reset at the chosen cycle of the write into partition 1, the far ends reset with it
    act_at(f_hit, 2 + 40 - 20, 0, A_MARK);
    act(0, A_WAIT_BUSY, offset);
    act(0, A_NOTE, 0, 0, 0.0, $sformatf("core reset %0d cycles from the write to partition 1 showing busy", offset));
    act(0, A_RUNNING, 0);
    act(0, A_CLEAN, 0);
    act(0, A_HUNT, 0, 0);
    act(0, A_CORE_RESET, 1, 0, 10.0);
    act(0, A_SER_PERIOD, 0, 0, 0.8333333);
    act(0, A_LINK_UP, 9000);
    act_at(f_first, 0, 0, A_WATCH_STATUS, 0, 0);
    act_after_frame(f_second + 2, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // the core reset sweep, the first trial in mid-traffic and the rest while the link trains again
  function automatic void plan_core_reset_phase();
    int f_hit, f_first;
    real period;

    period = 0.8333333;
    if ($value$plusargs("ser_ns=%f", period)) begin
    end
    set_lags(5, 0, 12, 3);
    set_slice_clock(0, 100.0, 0.31);
    set_slice_clock(1, -250.0, 0.12);
    set_slice_clock(2, 300.0, 0.57);
    set_slice_clock(3, -100.0, 0.74);
    random_wire_lags();
    void'(plan_bring_up());
    f_hit = add_data(2);

    add_segment();
    void'(add_data(BRING_UP_FRAMES));
    f_first = add_config();
    // bring-up may count lock losses and a deskew error, but no configuration or lane error
    void'(cfg_read(f_first, ERROR_FLAGS, 32'h0));
    read_mask[read_count - 1] = 32'h0E;
    void'(cfg_check(f_first, DESKEW_ERRORS, R_AT_MOST, 32'h1));
    void'(cfg_read(f_first, LANE_DROPPED, 32'h0));
    void'(cfg_read(f_first, CONFIG_DROPPED, 32'h0));
    void'(cfg_read(f_first, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f_first);
    void'(add_data(2));

    act_at(f_hit, 10, 0, A_RUNNING, 0);
    act(0, A_CLEAN, 0);
    act(0, A_HUNT, 0, 0);
    act(0, A_CORE_SWEEP, 1, 0, period);
    act(0, A_LINK_UP, 9000);
    act_at(f_first, 0, 0, A_WATCH_STATUS, 0, 0);
    act_after_frame(f_first + 2, A_NOTE, 0, 0, 0.0, "end of traffic");
    watchdog_extra_ns = real'(ALONE_SLOT_CYCLES * SWEEP_ALONE + LONG_SLOT_CYCLES * (1 + SWEEP_SERIAL + SWEEP_PAIRS))
                        * core_period + 400.0;
  endfunction

  // OCCUPANCY TRIALS
  // With clk_ser stopped the full FIFOs hold the deskew read, and after a realignment the read takes one word of
  // the new frame for each data block that clk_ser is then let to send. The frame's last word leaves the rest of
  // its 64 words unread, and the lanes show afterwards how many words the read took.
  localparam int TRIAL_LEAD = 12;          // words by which slice 0 leads the other slices
  localparam int TRIAL_GAP = 96;           // skip words after each trial frame

  // skew of 24 words, a rate-match hold under a slow clk_ser, a lead above 24 words, a realignment, and the
  // occupancy limit alone at 49 and 48 unread words with clk_ser stopped
  function automatic void plan_deskew();
    int f;
    int r;
    int f_equal, f_slow, f_lag, f_fix, f_realign, f_check, f_select, f_lead, f_drain, f_above, f_limit, f_next;
    int skew;

    skew = 24;
    if ($value$plusargs("skew=%d", skew)) begin
    end
    set_lags(0, skew, 10, 17);
    set_slice_clock(0, 200.0, 0.15);
    set_slice_clock(1, 200.0, 0.55);
    set_slice_clock(2, -100.0, 0.35);
    set_slice_clock(3, 50.0, 0.75);
    random_wire_lags();
    void'(plan_bring_up());

    f = add_config();
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    cfg_reads_done(f);
    void'(add_data(3));
    f_equal = add_data(1);
    for (int s = 0; s < slice_count; s++) begin
      extra_skips[f_equal][s] = skew - lag_words[s];
    end
    void'(add_data(2));
    f = add_config();
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    cfg_reads_done(f);

    // the later checks start from cleared flags and counters, whatever the skew of 24 words did
    cfg_write(f, ERROR_FLAGS, 32'hFF);
    cfg_write(f, TOP_CONTROL, 32'h2);
    act_at(f, 63, 30, A_CLEAN, 1);
    act(0, A_RUNNING, 1);
    void'(add_data(2));

    // For three frames slice 1 falls 32 words behind slice 2, with slices 0 and 3 halfway between, so only one pair
    // of slices is more than 28 words apart. The FIFOs are near empty, so the lead is the first limit crossed. The
    // realignments that follow time out twice in a row, and the second timeout counts.
    f_lag = add_data(3);
    f_fix = add_data(1);
    for (int s = 0; s < slice_count; s++) begin
      extra_skips[f_lag][s] = (s == 1) ? 32 : (s == 2) ? 0 : 16;
      extra_skips[f_fix][s] = 32 - extra_skips[f_lag][s];
    end
    void'(add_data(5));
    f = add_config();
    r = cfg_check(f, DESKEW_ERRORS, R_AT_LEAST, 32'h2);
    void'(cfg_read(f, ERROR_FLAGS, 32'h1));
    read_mask[read_count - 1] = 32'h1;
    cfg_reads_done(f);
    cfg_write(f, ERROR_FLAGS, 32'h1);
    void'(add_data(1));
    f_realign = add_config();
    cfg_write(f_realign, TOP_CONTROL, 32'h1);
    void'(add_data(6));
    f_check = add_config();
    void'(cfg_read(f_check, ERROR_FLAGS, 32'h0));
    read_reference[cfg_check(f_check, DESKEW_ERRORS, R_SAME, 32'h0)] = r;
    cfg_reads_done(f_check);
    void'(add_data(1));

    // clk_ser at 1 GHz for 950 ns, so that more words wait than the 128-word FIFOs hold
    f_slow = add_data(20);
    f_select = add_config();
    read_reference[cfg_check(f_select, DESKEW_ERRORS, R_SAME, 32'h0)] = r;
    void'(cfg_read(f_select, LANE_DROPPED, 32'h0));
    void'(cfg_read(f_select, ERROR_FLAGS, 32'h0));
    void'(cfg_read(f_select, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f_select);
    cfg_write(f_select, TOP_CONTROL, 32'h2);
    cfg_write(f_select, STATUS_SELECT, DESKEW_ERRORS);
    void'(add_data(1));

    // Slices 1 to 3 fall 12 words behind slice 0. The lanes drain in a gap and clk_ser stops there, so the read
    // fills the FIFOs within two frames and holds, and slice 0 runs past 48 unread words in the third frame.
    // Every later trial frame starts after a realignment and is followed by a gap in which its count is seen.
    f_lead = add_data(1);
    for (int s = 1; s < slice_count; s++) begin
      extra_skips[f_lead][s] = TRIAL_LEAD;
    end
    void'(add_data(2));
    f_drain = add_data(3);
    f_above = add_data(1);
    f_limit = add_data(1);
    f_next = add_data(3);
    for (int s = 0; s < slice_count; s++) begin
      extra_skips[f_drain][s] = TRIAL_GAP;
      extra_skips[f_above][s] = TRIAL_GAP;
      extra_skips[f_limit][s] = TRIAL_GAP;
      extra_skips[f_next][s] = TRIAL_GAP;
    end
    f = add_config();
    void'(cfg_read(f, DESKEW_ERRORS, 32'd3));
    void'(cfg_read(f, ERROR_FLAGS, 32'h1));
    void'(cfg_read(f, LANE_DROPPED, 32'h0));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f);
    void'(add_data(2));

    // one pair of slices 32 words apart
    act_at(f_lag, 0, 0, A_RUNNING, 0);
    act(0, A_CLEAN, 0);
    act(0, A_HUNT, 1, 0);
    act(0, A_RESUMED, 3000, 0, 0.0, "a lead of 32 words");
    act(0, A_RUNNING, 1);

    // realignment on request, which loses no data word when the slices are not skewed
    act_at(f_realign, 0, 0, A_RUNNING, 0);
    act(0, A_HUNT, 1, 0);
    act(0, A_ALIGNED_FALLS, 200, 0, 0.0, "CONTROL.realign");
    act(200, A_SETTLE, 0, 0, 0.0, "CONTROL.realign");
    act(0, A_RUNNING, 1);
    act_at(f_check, 63, 30, A_CLEAN, 1);

    // slow serial clock
    act_at(f_slow, 0, 0, A_SLOW_SER, 136, 950, 1.0);

    // first occupancy error, with DESKEW_ERRORS on st_data
    act_after_frame(f_select, A_WATCH_STATUS, -1, 0);
    act_at(f_drain - 1, 63, 40, A_RUNNING, 0);
    act(0, A_CLEAN, 0);
    act(0, A_HUNT, 1, 0);
    act(0, A_LANE_GAPS, 2);
    act(0, A_SER_STOP, 1);
    act(0, A_WATCH_STATUS, 0, 0);
    act(0, A_WAIT_STATUS, 400, 1, 0.0, "the first occupancy error");

    // 49 unread words at the end of f_above must count at once and realign
    act(0, A_SER_BURST, 15);
    act_at(f_above, 63, 40, A_STATUS, -1, 2, 0.0, "DESKEW_ERRORS with 49 unread words");
    act(0, A_PINS, PIN_ALIGNED | 'hF, 'hF, 0.0, "realignment after 49 unread words");

    // 48 unread words after f_limit must hold through its gap without a count or a realignment, and the next
    // marker makes 49
    act(0, A_SER_BURST, 16);
    act(0, A_WATCH_STATUS, -1, 2);
    act_at(f_limit, 63, 0, A_RUNNING, 1);
    act(70, A_RUNNING, 0);
    act(0, A_WATCH_STATUS, 0, 0);
    act(0, A_WAIT_STATUS, 60, 3, 0.0, "the marker after 48 unread words");
    act(0, A_SER_STOP, 0);
    act(0, A_WATCH_STATUS, -1, 3);

    // The lanes carry what the read took before each realignment, and resume at f_next + 1. Slices 1 to 3 start
    // on the marker of f_next, which slice 0 has already passed, so that start times out once without a count.
    act(0, A_LANES_REACH, f_next + 1, 3000, 0.0, "the occupancy trials");
    act(0, A_RUNNING, 1);
    act(0, A_FRAME_SEEN, f_above, 15, 0.0, "which left 49 unread");
    act(0, A_FRAME_SEEN, f_limit, 16, 0.0, "which left 48 unread");
    act(0, A_FRAME_SEEN, f_next, 0, 0.0, "dropped by the realignment");
    act_at(f, 0, 0, A_WATCH_STATUS, 0, 0);
    act_after_frame(f + 2, A_FRAME_SEEN, f_next + 1, 64, 0.0, "after the occupancy trials");
    act(0, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // CONTROL.realign in every payload word of a configuration frame, first with every slice's words reaching the
  // deskew buffer on the same core edges and then with the slices up to 12 and 24 words apart. Each request must
  // realign with no deskew error, raise st_aligned again within F + 2 x 28 words, and resume at a frame marker.
  localparam int REALIGN_CYCLES = 122;     // 120 words and the skip words of two gaps

  function automatic void plan_realign_phase();
    int f;
    int lags [3][4];

    lags = '{'{0, 0, 0, 0}, '{0, 12, 0, 6}, '{0, 24, 12, 6}};
    set_lags(0, 0, 0, 0);
    for (int s = 0; s < slice_count; s++) begin
      set_slice_clock(s, 0.0, 0.3);
    end
    void'(plan_bring_up());

    for (int phase = 0; phase < 3; phase++) begin
      f = add_data(1);
      for (int s = 0; s < slice_count; s++) begin
        extra_skips[f][s] = lags[phase][s] - ((phase > 0) ? lags[phase - 1][s] : 0);
      end
      void'(add_data(2));
      for (int p = 0; p < payload_count; p++) begin
        f = add_config();
        cfg_pad(f, p);
        cfg_write(f, TOP_CONTROL, 32'h1);
        act_at(f, 0, 0, A_RUNNING, 0);
        act(0, A_HUNT, 1, 0);
        act(0, A_ALIGNED_FALLS, 200, 0, 0.0, "CONTROL.realign");
        act(0, A_WAIT_PINS, REALIGN_CYCLES, PIN_ALIGNED | PIN_ALIGNED << 8, 0.0,
            $sformatf("realignment from payload word %0d at lags of %0d, %0d, %0d and %0d words", p, lags[phase][0],
                      lags[phase][1], lags[phase][2], lags[phase][3]));
        act(40, A_SETTLE, 0, 0, 0.0, $sformatf("CONTROL.realign in payload word %0d", p));
        act(0, A_RUNNING, 1);
        void'(add_data(3));
      end
      act(0, A_LONGEST, 0, 0, 0.0, $sformatf("st_aligned low after a request at lags of %0d, %0d, %0d and %0d words",
                                             lags[phase][0], lags[phase][1], lags[phase][2], lags[phase][3]));
    end

    f = add_config();
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    void'(cfg_read(f, LANE_DROPPED, 32'h0));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f);
    void'(add_data(2));
    act_after_frame(f + 2, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // Test mode with scan_en low, every register on clk_test and the reset ports passing straight to the logic.
  // The lanes carry 31 blocks in 32 slots of the same clock as the slices, so every gap between frames holds four
  // skip words to keep the FIFOs near empty.
  function automatic void plan_test_mode();
    int f;
    int r;
    int f_reset;

    test_mode = 1'b1;
    gap_skips = 4;
    set_lags(1, 6, 0, 3);
    for (int s = 0; s < slice_count; s++) begin
      set_slice_clock(s, 100.0 * (s - 1), 0.2 + 0.15 * s);
    end
    random_wire_lags();
    void'(plan_bring_up());

    f = add_config();
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    for (int s = 0; s < slice_count; s++) begin
      void'(cfg_read(f, partition_address(s, STATUS), SLICE_RUNNING));
    end
    void'(cfg_read(f, ERROR_FLAGS, 32'h0));
    cfg_reads_done(f);
    f_reset = add_data(2);
    f = add_config();
    r = cfg_check(f, LANE_DROPPED, R_GAP, 32'h0);
    read_a[r] = 1;
    read_b[r] = 4;
    void'(cfg_read(f, ERROR_FLAGS, 32'h08));
    void'(cfg_read(f, DESKEW_ERRORS, 32'h0));
    void'(cfg_read(f, TOP_STATUS, STATUS_RUNNING));
    cfg_reads_done(f);
    void'(add_data(2));

    // serial reset of four clk_test cycles in mid-traffic
    act_at(f_reset, 20, 0, A_CLEAN, 0);
    act(0, A_HUNT, 0, 1);
    act(0, A_PULSE_SER, 0, 0, 4.0 * test_period);
    act(0, A_RESUMED, 400, 0, 0.0, "the serial reset in test mode");
    act_after_frame(f + 2, A_NOTE, 0, 0, 0.0, "end of traffic");
  endfunction

  // WATCHDOG
  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: %s did not finish in %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  // MAIN
  bit planned = 1'b0;

  initial begin : planner
    longint seed;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    random_state = random_state ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int s = 0; s < slice_count; s++) begin
      set_slice_clock(s, 0.0, 0.1 + 0.1 * s);
      for (int w = 0; w < wire_count; w++) begin
        wire_lag[s][w] = 0;
        wire_history[s][w] = 24'h0;
      end
    end
    for (int k = 0; k < lane_count; k++) begin
      lane_state[k] = HUNT;
      lane_pointer[k] = 0;
      lane_previous[k] = 64'h0;
      lane_mask_next[k] = 1'b0;
      pending_count[k] = 0;
      hunt_marker[k] = 1'b1;
      hunt_continue[k] = 1'b0;
      hunt_final[k] = 1'b0;
      resume_count[k] = 0;
      resume_mark[k] = 0;
      resume_start[k] = -1;
      resume_gap[k] = 0;
      lane_gaps[k] = 0;
    end
    for (int f = 0; f < MAX_FRAMES; f++) begin
      frame_reads[f] = 0;
      frame_reads_open[f] = 1'b0;
      frame_done_at[f] = -1;
    end
    case (test_name)
      "workload": plan_workload();
      "config": plan_config_set();
      "writes": plan_writes();
      "ser_reset": plan_ser_reset();
      "slice_reset": plan_slice_reset();
      "core_reset": plan_core_reset();
      "core_reset_phase": plan_core_reset_phase();
      "deskew": plan_deskew();
      "test_mode": plan_test_mode();
      "realign_phase": plan_realign_phase();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (segment_count > 0 && frame_count > 0) begin
      build_streams();
    end

    // the stimulus runs out a little after the last check, and a stalled run ends well before 40 s
    watchdog_ns = 3000.0;
    for (int s = 0; s < slice_count; s++) begin
      if (2000.0 + real'(stream_length[s]) * (test_mode ? test_period : slice_period[s]) > watchdog_ns) begin
        watchdog_ns = 2000.0 + real'(stream_length[s]) * (test_mode ? test_period : slice_period[s]);
      end
    end
    watchdog_ns = watchdog_ns + watchdog_extra_ns;
    planned = 1'b1;
  end

  initial begin : runner
    wait (planned);
    if (errors != 0) begin
      finish_run();
    end
    run_actions();
  end

endmodule
