  // OVERFLOW ON A CHOSEN WORD
  localparam int DropHeader = 1;
  localparam int DropWordBefore = 2;       // last payload word of the frame before the header's
  localparam int DropWordAfter = 3;        // payload word 1
  localparam int DropMarker = 4;
  localparam int DropConfigHeader = 5;

  localparam int ErrorNone = 0;
  localparam int ErrorCrc = 1;
  localparam int ErrorSequence = 2;

  localparam int BurstPpm = 1000000;       // slice clock at twice the core clock
  localparam int BurstCycles = 64;
  localparam int SteadyPpm = -200;
  localparam int BurstPhase = 222;         // ps from a clk_core rise to the slice clock's rise at the burst
  localparam int AlignCycles = 16;
  localparam int DropTries = 4;
  localparam logic [17:0] MappedWires = '1;

  // stimulus line of each forwarded word of the set
  int drop_line_of [MaxForwarded];

  task automatic drop_map_lines();
    for (int i = 0; i < u_far_end.stim_count; i++) begin
      if (u_far_end.stim_index[i] >= 0) begin
        drop_line_of[u_far_end.stim_index[i]] = i;
      end
    end
  endtask

  function automatic int drop_line(input longint index);
    return drop_line_of[int'(index % forwarded_count)];
  endfunction

  function automatic logic [7:0] drop_byte(input longint index, input int wire_index);
    int line;
    line = drop_line(index);
    return u_far_end.stim[line][8*wire_index +: 8];
  endfunction

  // Flips bits of one wire's byte on the line. Header and payload bytes are inverted together with their DBI
  // bit, so the same bits flip in the forwarded word.
  task automatic drop_flip(input longint index, input int wire_index, input logic [7:0] bits);
    int k;
    int line;
    k = int'(index % forwarded_count);
    if (index % 64 == 0) begin
      fail($sformatf("overflow drops: the bench tried to change marker word %0d", index));
      return;
    end
    line = drop_line_of[k];
    u_far_end.stim[line][8*wire_index +: 8] ^= bits;
    forwarded[k][127:0] = restored_word(u_far_end.stim[line]);
  endtask

  task automatic drop_shift_sequence(input longint frame_index, input int delta);
    logic [7:0] sequence_number;
    sequence_number = forwarded[int'((64 * frame_index + 1) % forwarded_count)][15:8];
    drop_flip(64 * frame_index + 1, 1, sequence_number ^ 8'(sequence_number + delta));
  endtask

  // True when a hunting wire would find the marker pattern at one of its eight offsets in these two bytes.
  function automatic bit drop_pattern_in(input logic [7:0] older, input logic [7:0] newer);
    logic [15:0] pair;
    pair = {older, newer};
    for (int shift = 0; shift < 8; shift++) begin
      if (pair[15 - shift -: 8] == 8'hE4) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A hunting wire that takes the marker pattern in the payload is blind to the next marker for a frame, so the
  // words that a hunt can meet before its first marker are cleared of the pattern on every mapped wire. The
  // pattern never overlaps a marker, so the marker words need no care.
  task automatic drop_clear_pattern(input longint first, input longint last);
    logic [7:0] older;
    logic [7:0] newer;
    logic [7:0] change;
    for (int w = 0; w < 18; w++) begin
      for (longint n = first; n <= last; n++) begin
        if (n % 64 == 0) begin
          continue;
        end
        older = drop_byte(n - 1, w);
        newer = drop_byte(n, w);
        change = 0;
        for (int m = 0; m < 256; m++) begin
          change = 8'(m);
          if (!drop_pattern_in(older, newer ^ change) && (newer ^ change) != 8'hE4) begin
            break;
          end
        end
        if (change != 0) begin
          drop_flip(n, w, change);
        end
      end
    end
  endtask

  // Frames far enough from the set's wrap, where the first frame carries a random header.
  function automatic bit drop_frames_free(input longint frame_index);
    int first;
    first = int'((frame_index - 2) % frame_count);
    return first >= 1 && first + 9 < frame_count;
  endfunction

  task automatic drop_read_counters(output logic [31:0] value [4]);
    for (int r = 0; r < 4; r++) begin
      read_register(4'(RegCrcErrors + r), value[r]);
    end
  endtask

  // The word that overflows depends on where the slice clock's edges fall in the core clock's cycle, so the
  // slice clock is first moved to a fixed phase. Its edges are placed before the task resumes, so the period
  // changes from the next falling edge and holds for exactly AlignCycles periods.
  task automatic drop_align_phase();
    longint phase;
    longint advance;
    @(posedge clk_slc);
    phase = ((slc_last_rise_ps - core_period_ps / 2) % core_period_ps + core_period_ps) % core_period_ps;
    advance = ((phase - BurstPhase) % core_period_ps + core_period_ps) % core_period_ps;
    slc_period_ps = real'(core_period_ps) / (1.0 + real'(SteadyPpm) * 1.0e-6) - real'(advance) / real'(AlignCycles);
    repeat (AlignCycles) @(posedge clk_slc);
    set_slice_ppm(SteadyPpm);
  endtask

  // FORWARDED WORDS AROUND THE DROP
  // Sampled at the falling edge, when the scoreboard has taken the word of the rising edge before.
  bit     drop_watch = 0;
  bit     drop_seen_valid;
  logic   drop_seen_marker;
  int     drop_resyncs;
  longint drop_tail;            // last word of the stream accepted before the restart
  int     drop_markers;         // markers forwarded after it
  int     drop_tail_markers;    // the same, up to the restart's header
  longint drop_restart;         // marker of the first frame forwarded after the drop, -1 until then
  logic   drop_lock;
  int     drop_lock_rises;
  int     drop_lock_falls;

  task automatic drop_watch_start();
    drop_seen_valid = 0;
    drop_resyncs = sb_resyncs;
    drop_tail = sb_last;
    drop_markers = 0;
    drop_tail_markers = 0;
    drop_restart = -1;
    drop_lock = sts_lock;
    drop_lock_rises = 0;
    drop_lock_falls = 0;
    drop_watch = 1;
  endtask

  always @(negedge clk_core) begin
    if (drop_watch) begin
      if (drop_seen_valid) begin
        if (drop_seen_marker) begin
          drop_markers++;
        end else if (drop_restart < 0 && sb_resyncs != drop_resyncs) begin
          drop_restart = sb_run_start;
          drop_tail_markers = drop_markers;
        end else if (drop_restart < 0) begin
          drop_tail = sb_last;
          drop_markers = 0;
        end
      end
      drop_seen_valid = eb_valid && rst_core_n;
      drop_seen_marker = eb_marker;
      drop_lock_rises += int'(!drop_lock && sts_lock);
      drop_lock_falls += int'(drop_lock && !sts_lock);
      drop_lock = sts_lock;
    end
  end

  // ONE TRY
  // The frames around the drop are set up so that a header judged where it must not be, or against the wrong
  // frame, changes CRC_ERRORS or SEQUENCE_ERRORS. The damaged frame's header is wrong where the overflow drops it
  // or where the lock is gone before it. Every frame whose marker passes while the wires hunt is wrong in CRC and
  // sequence against the frame before it, and so is the first frame after the relock. The second frame after the
  // relock is right against the first, or carries the one error of the variant.
  //
  // The words after the drop up to the first marker are cleared of the marker pattern, so that every wire takes
  // that marker and the slice locks on the third. Where that marker is the word right after the drop, the hunt
  // may start one marker later, and both relocks are allowed.
  task automatic drop_try(input int kind, input int error_kind, inout int shift, output bit placed,
                          input string what);
    int skips;
    int line;
    longint frame_index;
    longint damaged;
    longint target;
    longint next_marker;
    longint relock;
    bit late_allowed;
    longint first_hunted;
    longint last_hunted;
    longint start;
    longint dropped;
    longint first_frame;
    longint resume_frame;
    longint third_frame;
    logic [151:0] saved_lines [];
    logic [131:0] saved_words [];
    logic [31:0] counts_before [4];
    logic [31:0] counts_after [4];
    longint pulses_before;
    int ignored_before;
    int errors;
    int crc;
    int sequence_count;
    int losses;
    int overflows;
    int pulses;
    logic [17:0] unlocked;
    logic [31:0] wire_lock;
    bit seen;
    placed = 0;

    // The set's first frame carries a random header, so the try waits until the set's wrap is behind it.
    frame_index = u_far_end.newest_index / 64 % frame_count;
    while (frame_index < 1 || frame_index > frame_count - 14) begin
      @(posedge clk_core);
      frame_index = u_far_end.newest_index / 64 % frame_count;
    end

    // a skip word, then none until the try is over
    u_far_end.skip_mode = SkipEveryGap;
    skips = u_far_end.skips_sent;
    wait (u_far_end.skips_sent != skips);
    u_far_end.skip_mode = SkipNone;

    // counters before the drop
    wait_mid_frame();
    drop_read_counters(counts_before);
    pulses_before = error_pulses;
    ignored_before = sb_ignored;

    // placement
    frame_index = u_far_end.newest_index / 64 + 3;
    if (!drop_frames_free(frame_index)) begin
      fail($sformatf("%s: frame %0d is too close to the set's wrap", what, frame_index));
      return;
    end
    case (kind)
      DropHeader, DropConfigHeader: target = 64 * frame_index + 1;
      DropWordBefore:               target = 64 * frame_index - 1;
      DropWordAfter:                target = 64 * frame_index + 2;
      default:                      target = 64 * frame_index;
    endcase
    damaged = target / 64;
    next_marker = (target / 64 + 1) * 64;
    relock = next_marker + 128;
    late_allowed = next_marker == target + 1;
    first_hunted = target + 1;
    last_hunted = late_allowed ? next_marker + 63 : next_marker - 1;
    start = target - shift;
    if (start <= u_far_end.newest_index + 56) begin
      fail($sformatf("%s: no time left to start the burst at word %0d", what, start));
      return;
    end

    // the set as it was, from the frame before the damaged one to the third after the relock
    first_frame = damaged - 1;
    saved_lines = new[64 * (relock / 64 + 3 - first_frame)];
    saved_words = new[saved_lines.size()];
    for (int j = 0; j < saved_lines.size(); j++) begin
      longint index;
      index = 64 * first_frame + j;
      line = drop_line(index);
      saved_lines[j] = u_far_end.stim[line];
      saved_words[j] = forwarded[int'(index % forwarded_count)];
      if (j % 64 != 0 && saved_words[j][127:0] != restored_word(saved_lines[j])) begin
        fail($sformatf("%s: forwarded word %0d is not its line with DBI undone", what, index));
        return;
      end
    end

    // frames around the drop
    if (kind == DropConfigHeader) begin
      drop_flip(64 * damaged + 1, 0, 8'h01);
    end
    if (kind == DropHeader || kind == DropMarker) begin
      drop_flip(64 * damaged + 1, 2, 8'h01);
      drop_shift_sequence(damaged, 32);
    end
    for (longint f = next_marker / 64; f < relock / 64; f++) begin
      drop_flip(64 * f + 30, 5, 8'h01);
      drop_shift_sequence(f, 64 * int'(f - next_marker / 64 + 1));
    end
    if (error_kind == ErrorSequence) begin
      drop_shift_sequence(relock / 64, -16);
    end
    drop_clear_pattern(first_hunted, last_hunted);
    build_frame_table("overflow drops");

    // the frames must now carry exactly the planned header errors
    begin
      int f;
      bit wrong;
      wrong = 0;
      for (longint g = next_marker / 64 + 1; g <= relock / 64; g++) begin
        f = int'(g % frame_count);
        wrong |= !frame_crc_error[f] || !frame_sequence_error[f];
      end
      f = int'((relock / 64 + 1) % frame_count);
      wrong |= frame_crc_error[f] || frame_sequence_error[f] != (error_kind == ErrorSequence);
      f = int'((relock / 64 + 2) % frame_count);
      wrong |= frame_crc_error[f] || frame_sequence_error[f];
      f = int'(damaged % frame_count);
      if (kind == DropWordBefore || kind == DropWordAfter) begin
        wrong |= frame_crc_error[f] || frame_sequence_error[f];
      end else if (kind == DropConfigHeader) begin
        wrong |= frame_is_data[f];
      end else begin
        wrong |= !frame_crc_error[f] || !frame_sequence_error[f];
      end
      if (wrong) begin
        fail($sformatf("%s: the frames from %0d do not carry the planned header errors", what, damaged));
        return;
      end
    end

    // burst of fast slice clock from word start
    drop_watch_start();
    sb_allow_resync();
    wait (u_far_end.newest_index >= start - 48);
    drop_align_phase();
    wait (u_far_end.newest_index >= start);
    set_slice_ppm(BurstPpm);
    repeat (BurstCycles) @(posedge clk_slc);
    set_slice_ppm(SteadyPpm);

    // WIRE_LOCK in every cycle until forwarding restarts
    @(negedge clk_core);
    cfg_rsel = RegWireLock;
    repeat (2) @(negedge clk_core);
    unlocked = '0;
    for (int cycle = 0; cycle < 64 * 12 && drop_restart < 0; cycle++) begin
      @(negedge clk_core);
      unlocked |= ~sts_rdata[17:0];
    end
    if (drop_restart < 0) begin
      fail($sformatf("%s: forwarding did not restart within 12 frames of the burst", what));
      return;
    end
    resume_frame = drop_restart / 64;

    // In the CRC variant the first frame after the relock gets one payload bit flipped now, while its payload is
    // still on its way to the pins, so that the second frame's CRC is wrong against it.
    if (error_kind == ErrorCrc) begin
      if (u_far_end.newest_index >= 64 * resume_frame + 56) begin
        fail($sformatf("%s: the restart was seen too late to change frame %0d", what, resume_frame));
        return;
      end
      drop_flip(64 * resume_frame + 60, 6, 8'h01);
      build_frame_table("overflow drops");
    end
    sb_strict();
    wait_core(4);
    read_register(RegWireLock, wire_lock);

    // which word was lost first
    if (drop_tail_markers > 2 || drop_tail_markers == 2 && (drop_tail + 1) % 64 != 0) begin
      fail($sformatf("%s: %0d markers forwarded between word %0d and the restart", what, drop_tail_markers,
                     drop_tail));
      return;
    end
    dropped = drop_tail + drop_tail_markers;
    $display("%s: burst from word %0d, word %0d (%0d of its frame) dropped, forwarding resumed at frame %0d", what,
             start, dropped, dropped % 64, resume_frame);
    shift = int'(dropped - start);

    // the expected frames after the restart are forwarded, and the set comes back once they are past
    third_frame = resume_frame + 2;
    seen = 0;
    for (int cycle = 0; cycle < 64 * 5; cycle++) begin
      @(posedge clk_core);
      if (sb_state == Track && sb_next >= 64 * third_frame + 16 && sb_next < 64 * third_frame + 40) begin
        seen = 1;
        break;
      end
    end
    if (!seen) begin
      fail($sformatf("%s: frames %0d to %0d were not forwarded after the restart", what, resume_frame,
                     third_frame));
      return;
    end
    for (int j = 0; j < saved_lines.size(); j++) begin
      longint index;
      index = 64 * first_frame + j;
      line = drop_line(index);
      u_far_end.stim[line] = saved_lines[j];
      forwarded[int'(index % forwarded_count)] = saved_words[j];
    end
    build_frame_table("overflow drops");
    drop_watch = 0;
    if (dropped != target) begin
      $display("%s: word %0d missed, the burst moves to %0d words before it", what, target, shift);
      return;
    end
    placed = 1;

    // counters against the interface's outcome
    drop_read_counters(counts_after);
    crc = int'(16'(counts_after[0][15:0] - counts_before[0][15:0]));
    sequence_count = int'(16'(counts_after[1][15:0] - counts_before[1][15:0]));
    losses = int'(16'(counts_after[2][15:0] - counts_before[2][15:0]));
    overflows = int'(16'(counts_after[3][15:0] - counts_before[3][15:0]));
    pulses = int'(error_pulses - pulses_before);
    errors = int'(error_kind != ErrorNone);
    $display("%s: CRC_ERRORS +%0d, SEQUENCE_ERRORS +%0d, LOCK_LOSSES +%0d, OVERFLOWS +%0d, sts_error pulses +%0d",
             what, crc, sequence_count, losses, overflows, pulses);
    if (overflows != 1 || losses != 1) begin
      fail($sformatf("%s: OVERFLOWS +%0d and LOCK_LOSSES +%0d, expected 1 and 1", what, overflows, losses));
    end
    if (crc != int'(error_kind == ErrorCrc) || sequence_count != int'(error_kind == ErrorSequence)) begin
      fail($sformatf("%s: CRC_ERRORS +%0d and SEQUENCE_ERRORS +%0d, expected %0d and %0d", what, crc,
                     sequence_count, int'(error_kind == ErrorCrc), int'(error_kind == ErrorSequence)));
    end
    // the two counts of the overflow may share a pulse
    if (pulses < 1 + errors || pulses > 2 + errors) begin
      fail($sformatf("%s: %0d sts_error pulses for one overflow and %0d header errors", what, pulses, errors));
    end

    // relock
    if (drop_lock_falls != 1 || drop_lock_rises != 1 || !sts_lock) begin
      fail($sformatf("%s: sts_lock fell %0d and rose %0d times, lock %0d at the end", what, drop_lock_falls,
                     drop_lock_rises, sts_lock));
    end
    if (unlocked != MappedWires || wire_lock[17:0] != MappedWires) begin
      fail($sformatf("%s: wires %h were seen unlocked after the overflow, WIRE_LOCK %h after the relock", what,
                     unlocked, wire_lock));
    end
    if (resume_frame != relock / 64 && !(late_allowed && resume_frame == relock / 64 + 1)) begin
      fail($sformatf("%s: forwarding resumed at frame %0d, expected frame %0d, the third marker after the drop%s",
                     what, resume_frame, relock / 64,
                     late_allowed ? string'(" or the one after it") : string'("")));
    end
    if (sb_ignored != ignored_before) begin
      fail($sformatf("%s: %0d forwarded words were not followed", what, sb_ignored - ignored_before));
    end
  endtask

  // Each case drops its word twice: with the second frame after the relock right against the first, so that no
  // header error may count, and with one error there, which must count once.
  task automatic test_overflow_drops();
    string kind_name [6];
    int shift;
    bit placed;
    kind_name[DropHeader] = "header";
    kind_name[DropWordBefore] = "last payload word before a header";
    kind_name[DropWordAfter] = "payload word 1";
    kind_name[DropMarker] = "marker";
    kind_name[DropConfigHeader] = "configuration frame header";

    drop_map_lines();
    set_slice_ppm(SteadyPpm);
    wait_frames(2, 400, "before the overflow drops");
    rebase_counters();
    overflow_expected = 1;

    // Words between the start of the burst and the dropped one, first a guess, then as the last try found.
    shift = 20;
    for (int kind = DropHeader; kind <= DropConfigHeader; kind++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int error_kind;
        string what;
        error_kind = ErrorNone;
        if (variant == 1) begin
          error_kind = kind == DropHeader || kind == DropWordAfter ? ErrorSequence : ErrorCrc;
        end
        what = $sformatf("overflow drops the %s, %s", kind_name[kind],
                         error_kind == ErrorNone ? string'("no header error after the relock")
                         : error_kind == ErrorCrc ? string'("CRC error in the second frame after the relock")
                         : string'("sequence error in the second frame after the relock"));
        placed = 0;
        for (int attempt = 0; attempt < DropTries && !placed; attempt++) begin
          drop_try(kind, error_kind, shift, placed, what);
        end
        if (!placed) begin
          fail($sformatf("%s: the drop did not land on its word in %0d tries", what, DropTries));
        end
      end
    end

    u_far_end.skip_mode = SkipVectors;
    wait_frames(2, 400, "after the overflow drops");
    check_counters("overflow drops");
  endtask
