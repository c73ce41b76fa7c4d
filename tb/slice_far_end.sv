module slice_far_end (
  input  logic         clk,
  input  longint       core_edges,   // clk_core edges so far, for the latency
  output logic [151:0] sl_data
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam int MaxWords = 131072;
  localparam int Ring = 1024;

  localparam int SkipVectors = 0;
  localparam int SkipEveryGap = 1;
  localparam int SkipOtherGap = 2;
  localparam int SkipSparse = 3;
  localparam int SkipNone = 4;

  localparam int FaultNone = 0;
  localparam int FaultStuck0 = 1;
  localparam int FaultStuck1 = 2;
  localparam int FaultNoisy = 3;
  localparam int FaultBurst = 4;         // a bit flipped every burst_gap bits at the start of the stream

  // VECTORS
  logic [151:0] stim [MaxWords];
  int           stim_index [MaxWords];   // forwarded-word index of each stimulus word, -1 outside frames
  int           stim_count;
  int           first_marker;
  int           fwd_count;
  logic [151:0] skip_word;       // the set's own skip word, which keeps its stuck wires

  // CONTROLS
  int     skip_mode;
  int     spare_source;        // wire copied onto the spare, -1 for none
  int     lag [19];
  int     fault [19];
  int     noise_period;        // a noisy wire flips one bit in this many
  int     corrupt_marker_wire; // flips one bit of the next marker on this wire, -1 for none
  int     corrupt_left;
  int     corrupt_skip_wire;   // changes the next skip word on this wire, -1 for none
  logic [7:0] corrupt_skip_mask;  // bits of that wire's byte that are flipped
  int     burst_gap [19];
  int     burst_first [19];  // first flipped bit after a restart
  int     burst_bits [19];   // length of the burst
  longint burst_slip [19];   // bit that breaks the PRBS recurrence after the burst, -1 for none
  logic [14:0] slip_history [19];
  longint own_prbs_at [19];  // the wire sends its own PRBS-15, with bits 0 0 1 0 0 .. from here, -1 for none
  logic [14:0] own_state [19];  // last 15 bits of the own stream, the newest in bit 0

  // STREAM STATE
  bit     active;
  int     epoch;
  int     position;
  int     lap;
  bit     skip_inserted;
  int     gap_count;
  int     words_since_skip;
  int     skips_sent;
  int     markers_sent;
  longint words_sent;
  logic [39:0] history [19];
  longint wire_bits;         // bits on each wire since the last restart
  bit     pins_valid;
  longint pins_index;          // forwarded-word index of the word on the pins
  longint newest_index;        // newest forwarded-word index sampled at the pins
  logic [31:0] random_state;

  // Where and when each forwarded word was sampled at the pins.
  longint sample_index [Ring];
  int     sample_epoch [Ring];
  longint sample_core_edges [Ring];
  longint sample_ps [Ring];

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // The wire count as a variable, so that the simulator keeps the loops of bytes_equal and restart rolled at
  // each of their many inlined calls from the bench instead of copying their bodies 19 times.
  int wires = 19;

  // A set may hold a stuck wire, so a word is classified by most of its wires.
  function automatic int bytes_equal(input logic [151:0] word, input logic [7:0] value);
    int count;
    count = 0;
    for (int w = 0; w < wires; w++) begin
      count += int'(word[8*w +: 8] == value);
    end
    return count;
  endfunction

  function automatic bit is_marker(input logic [151:0] word);
    return bytes_equal(word, 8'hE4) >= 16;
  endfunction

  function automatic bit is_skip(input logic [151:0] word);
    return bytes_equal(word, 8'h1B) >= 16;
  endfunction

  // SETUP
  task automatic reset_controls(input int seed);
    random_state = 32'h1234_5678 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    skip_mode = SkipVectors;
    spare_source = -1;
    noise_period = 256;
    corrupt_marker_wire = -1;
    corrupt_left = 0;
    corrupt_skip_wire = -1;
    corrupt_skip_mask = 8'h01;
    for (int w = 0; w < 19; w++) begin
      lag[w] = 0;
      fault[w] = FaultNone;
      history[w] = '0;
      burst_gap[w] = 32;
      burst_first[w] = 20;
      burst_bits[w] = 2000;
      burst_slip[w] = -1;
      slip_history[w] = '0;
      own_prbs_at[w] = -1;
      own_state[w] = '0;
    end
    wire_bits = 0;
    active = 0;
    epoch = 0;
    position = 0;
    lap = 0;
    skip_inserted = 0;
    gap_count = 0;
    words_since_skip = 0;
    skips_sent = 0;
    markers_sent = 0;
    words_sent = 0;
    pins_valid = 0;
    pins_index = -1;
    newest_index = -1;
    for (int i = 0; i < Ring; i++) begin
      sample_index[i] = -1;
      sample_epoch[i] = -1;
      sample_core_edges[i] = 0;
      sample_ps[i] = 0;
    end
    sl_data = '0;
  endtask

  // Returns an empty string when the file is usable, else the reason.
  task automatic load(input string file_name, input int words, input int expected_forwarded,
                      output string problem);
    int forwarded;
    problem = "";
    first_marker = -1;
    if (words <= 0 || words > MaxWords) begin
      problem = $sformatf("%s: %0d words do not fit the bench", file_name, words);
      return;
    end
    for (int i = 0; i < words; i++) begin
      stim[i] = '0;
    end
    $readmemh(file_name, stim, 0, words - 1);
    stim_count = words;
    if (!is_skip(stim[words - 1])) begin
      problem = $sformatf("%s: line %0d is not the closing skip word", file_name, words - 1);
      return;
    end
    skip_word = stim[words - 1];
    forwarded = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (first_marker < 0 && is_marker(stim[i])) begin
        first_marker = i;
      end
      if (first_marker >= 0 && !is_skip(stim[i])) begin
        stim_index[i] = forwarded;
        forwarded++;
      end else begin
        stim_index[i] = -1;
      end
    end
    fwd_count = forwarded;
    if (first_marker < 0) begin
      problem = {file_name, " holds no marker word"};
    end else if (forwarded != expected_forwarded) begin
      problem = $sformatf("%s holds %0d frame words after its first marker, the forwarded file %0d",
                          file_name, forwarded, expected_forwarded);
    end
  endtask

  // FAR-END RESET AND RESTART
  task automatic restart();
    active = 1;
    wire_bits = 0;
    for (int w = 0; w < wires; w++) begin
      slip_history[w] = '0;
      if (own_prbs_at[w] >= 0) begin
        own_state[w] = own_start(own_prbs_at[w]);
      end
    end
    epoch++;
    position = 0;
    lap = 0;
    skip_inserted = 0;
    gap_count = 0;
    words_since_skip = 0;
  endtask

  // The state before bit 0 of an own stream, found by running the recurrence backwards from the state after
  // bit position + 14, where the stream holds 0 0 1 and twelve zeros.
  function automatic logic [14:0] own_start(input longint position);
    logic [14:0] state;
    state = 15'h1000;
    for (longint n = position + 15; n > 0; n--) begin
      state = {state[0] ^ state[14], state[14:1]};
    end
    return state;
  endfunction

  task automatic stop();
    active = 0;
  endtask

  function automatic void advance();
    position++;
    if (position == stim_count) begin
      position = first_marker;
      lap++;
    end
  endfunction

  function automatic bit want_skip();
    case (skip_mode)
      SkipEveryGap: return 1;
      SkipOtherGap: return gap_count[0] == 0;
      SkipSparse:   return words_since_skip >= 896;
      default:      return 0;
    endcase
  endfunction

  // WORD SOURCE
  task automatic next_source(output logic [151:0] word, output longint index);
    index = -1;
    if (!active) begin
      word = '0;
      return;
    end
    if (skip_mode != SkipVectors) begin
      while (is_skip(stim[position])) begin
        advance();
      end
    end
    word = stim[position];
    if (is_marker(word) && !skip_inserted && want_skip()) begin
      word = skip_word;
      skip_inserted = 1;
      words_since_skip = 0;
      skips_sent++;
      return;
    end
    if (stim_index[position] >= 0) begin
      index = longint'(lap) * fwd_count + stim_index[position];
    end
    if (is_marker(word)) begin
      skip_inserted = 0;
      gap_count++;
      markers_sent++;
    end
    if (is_skip(word)) begin
      words_since_skip = 0;
      skips_sent++;
    end else begin
      words_since_skip++;
    end
    advance();
  endtask

  // PINS
  // Words change at the falling edge, so that the rising edge samples them without a race.
  always @(posedge clk) begin
    int slot;
    if (pins_valid) begin
      slot = int'(pins_index % Ring);
      sample_index[slot] = pins_index;
      sample_epoch[slot] = epoch;
      sample_core_edges[slot] = core_edges;
      sample_ps[slot] = longint'($time);
      newest_index = pins_index;
    end
  end

  always @(negedge clk) begin
    logic [151:0] word;
    logic [151:0] line;
    longint index;
    logic [7:0] wire_byte;

    next_source(word, index);
    if (spare_source >= 0) begin
      word[8*18 +: 8] = word[8*spare_source +: 8];
    end
    if (corrupt_marker_wire >= 0 && is_marker(word)) begin
      word[8*corrupt_marker_wire] = ~word[8*corrupt_marker_wire];
      corrupt_left--;
      if (corrupt_left <= 0) begin
        corrupt_marker_wire = -1;
      end
    end
    if (corrupt_skip_wire >= 0 && is_skip(word)) begin
      word[8*corrupt_skip_wire +: 8] ^= corrupt_skip_mask;
      corrupt_skip_wire = -1;
    end

    for (int w = 0; w < 19; w++) begin
      history[w] = {history[w][31:0], word[8*w +: 8]};
      wire_byte = history[w][lag[w] +: 8];
      if (own_prbs_at[w] >= 0) begin
        for (int b = 7; b >= 0; b--) begin
          wire_byte[b] = own_state[w][13] ^ own_state[w][14];
          own_state[w] = {own_state[w][13:0], wire_byte[b]};
        end
      end
      case (fault[w])
        FaultStuck0: wire_byte = 8'h00;
        FaultStuck1: wire_byte = 8'hFF;
        FaultNoisy: begin
          for (int b = 0; b < 8; b++) begin
            if (next_random() % noise_period == 0) begin
              wire_byte[b] = ~wire_byte[b];
            end
          end
        end
        // A slip adds the recurrence's own response to a single one, so that the wire stays a PRBS-15
        // stream with exactly one mispredicted bit.
        FaultBurst: begin
          for (int b = 7; b >= 0; b--) begin
            longint bit_index;
            logic slip_bit;
            bit_index = wire_bits + 7 - b;
            if (bit_index >= burst_first[w] && bit_index < burst_bits[w]
                && (bit_index - burst_first[w]) % burst_gap[w] == 0) begin
              wire_byte[b] = ~wire_byte[b];
            end
            slip_bit = bit_index == burst_slip[w] || slip_history[w][13] ^ slip_history[w][14];
            slip_history[w] = {slip_history[w][13:0], slip_bit};
            wire_byte[b] ^= slip_bit;
          end
        end
        default: ;
      endcase
      line[8*w +: 8] = wire_byte;
    end
    words_sent++;
    wire_bits += 8;
    pins_valid = index >= 0;
    pins_index = index;
    sl_data = line;
  end

endmodule
