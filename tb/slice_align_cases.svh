  // ALIGNMENT CASES
  // Three runs take one kind of case each at their end, and MAIN starts them from one place, so that every trial
  // goes through one copy of the timed steps.
  localparam int AlignNone = -1;
  localparam int AlignMapChange = 0;
  localparam int AlignHeaderPattern = 1;
  localparam int AlignPayloadPattern = 2;

  // Loop bounds in variables, so that the simulator keeps these loops rolled instead of copying their bodies.
  int align_byte_values = 256;
  int align_frame_words = 64;
  int align_group_wires = 10;
  int align_passes = 2;
  int align_word_attempts = 32;
  int align_groups = 2;
  int align_wires = 19;

  // stimulus line of each forwarded word of the set
  int align_line_of [MaxForwarded];

  function automatic void align_map_lines();
    for (int i = 0; i < u_far_end.stim_count; i++) begin
      if (u_far_end.stim_index[i] >= 0) begin
        align_line_of[u_far_end.stim_index[i]] = i;
      end
    end
  endfunction

  // PAYLOAD WITH PLACED MARKER PATTERNS
  // Bytes on the line that carry the marker pattern by intent. Every other header and payload byte is kept free
  // of the pattern at every bit offset, so that no hunt meets a chance match and the time to lock follows from
  // the alignment rules alone.
  logic [18:0] align_pattern_wires;      // wires with the pattern in payload word align_pattern_word of every frame
  int          align_pattern_word;
  int          align_header_wire;        // wire with the pattern in every header, -1 for none
  int          align_last_word_wire;     // wire with the pattern in payload word 63 of every frame 3 mod 4, -1 for none

  function automatic bit align_placed(input int k, input int w);
    return (k % 64 == align_pattern_word && align_pattern_wires[w]) || (k % 64 == 1 && w == align_header_wire)
           || (k % 64 == 63 && k / 64 % 4 == 3 && w == align_last_word_wire);
  endfunction

  // The pattern at an offset of 1 to 7 bits into the older byte, or as the newer byte when newer_too is set. A
  // window that starts in a marker or in a placed byte never matches, because the pattern overlaps no shift of
  // itself.
  function automatic bit align_chance(input logic [7:0] older, input logic [7:0] newer, input bit newer_too);
    logic [15:0] pair;
    pair = {older, newer};
    for (int shift = 1; shift < 8; shift++) begin
      if (pair[15 - shift -: 8] == 8'hE4) begin
        return 1;
      end
    end
    return newer_too && newer == 8'hE4;
  endfunction

  // Checks the wires of a DBI group, and the spare with group 0, between the previous line and this one, and
  // for word 63 also against a skip word that may follow. A header is also checked against the next line.
  function automatic bit align_group_clear(input logic [151:0] previous, input logic [151:0] line,
                                           input logic [151:0] next, input int k, input int group);
    int w;
    for (int i = 0; i < align_group_wires; i++) begin
      w = i < 8 ? 8 * group + i : i == 8 ? 16 + group : 18;
      if ((i == 9 && group == 1) || align_placed(k, w)) begin
        continue;
      end
      if (align_chance(previous[8*w +: 8], line[8*w +: 8], 1)
          || (k % 64 == 63 && align_chance(line[8*w +: 8], 8'h1B, 0))
          || (k % 64 == 1 && align_chance(line[8*w +: 8], next[8*w +: 8], 0))) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Rebuilds one header or payload word on the line from its forwarded value, with the placed bytes, choosing
  // each DBI byte so that the group is clear. Two wires of a group may need opposite bits of it, so the free bytes
  // of the word (every payload byte, header bytes 4 to 15) change until a choice exists. The forwarded word follows
  // from the line.
  function automatic bit align_line_word(input int k);
    logic [151:0] previous;
    logic [151:0] line;
    logic [151:0] next;
    logic [127:0] word;
    logic [7:0] inversion;
    int tries;
    bit clear;
    line = u_far_end.stim[align_line_of[k]];
    previous = k % 64 == 1 ? {19{8'hE4}} : u_far_end.stim[align_line_of[k - 1]];
    next = k % 64 == 1 ? u_far_end.stim[align_line_of[k + 1]] : '0;
    word = forwarded[k][127:0];
    for (int attempt = 0; attempt < align_word_attempts; attempt++) begin
      clear = 1;
      for (int group = 0; group < align_groups && clear; group++) begin
        // a DBI wire with a placed pattern inverts its group with that pattern
        inversion = align_placed(k, 16 + group) ? 8'hE4 : line[8*(16 + group) +: 8];
        for (tries = 0; tries < align_byte_values; tries++) begin
          for (int w = 8 * group; w < 8 * group + 8; w++) begin
            line[8*w +: 8] = align_placed(k, w) ? 8'hE4 : word[8*w +: 8] ^ inversion;
          end
          line[8*(16 + group) +: 8] = inversion;
          if (align_group_clear(previous, line, next, k, group)) begin
            break;
          end
          // the spare carries no logical wire here, so it changes on its own
          if (group == 0 && tries % 2 == 1) begin
            line[151:144] = line[151:144] + 8'd37;
          end
          inversion = align_placed(k, 16 + group) ? inversion : inversion + 8'd1;
        end
        clear = tries < align_byte_values;
      end
      if (clear) begin
        u_far_end.stim[align_line_of[k]] = line;
        forwarded[k][127:0] = restored_word(line);
        return 1;
      end
      for (int w = k % 64 == 1 ? 4 : 0; w < 16; w++) begin
        word[8*w +: 8] ^= 8'(37 * attempt + 11 * w + 1);
      end
    end
    return 0;
  endfunction

  // the set as the run loaded it
  logic [151:0] align_set_lines [];
  int           align_set_index [];
  logic [131:0] align_set_words [];

  // The set with the placed patterns, clear of chance matches and with the CRC of the previous data frame in
  // every data header. Only for a set with no stuck wire and no remap.
  task automatic align_build_payload(input string what);
    logic [15:0] payload_crc [MaxFrames];
    int k;
    int previous;
    if (align_set_lines.size() == 0) begin
      align_set_lines = new[u_far_end.stim_count];
      align_set_index = new[u_far_end.stim_count];
      align_set_words = new[forwarded_count];
      for (int i = 0; i < u_far_end.stim_count; i++) begin
        align_set_lines[i] = u_far_end.stim[i];
        align_set_index[i] = u_far_end.stim_index[i];
      end
      for (k = 0; k < forwarded_count; k++) begin
        align_set_words[k] = forwarded[k];
      end
    end
    u_far_end.stim_count = align_set_lines.size();
    for (int i = 0; i < u_far_end.stim_count; i++) begin
      u_far_end.stim[i] = align_set_lines[i];
      u_far_end.stim_index[i] = align_set_index[i];
    end
    for (k = 0; k < forwarded_count; k++) begin
      forwarded[k] = align_set_words[k];
    end
    align_map_lines();
    for (k = 0; k < forwarded_count; k++) begin
      if (k % 64 != 0 && forwarded[k][127:0] != restored_word(u_far_end.stim[align_line_of[k]])) begin
        fail($sformatf("%s: forwarded word %0d is not its line with DBI undone", what, k));
        return;
      end
    end
    if (align_header_wire >= 0 && align_header_wire < 4) begin
      fail($sformatf("%s: wire %0d carries header fields", what, align_header_wire));
      return;
    end

    // payload first, then the headers, which carry the payload's CRC
    for (int pass = 0; pass < align_passes; pass++) begin
      for (k = 0; k < forwarded_count; k++) begin
        if (k % 64 == 0 || (k % 64 == 1) != (pass == 1)) begin
          continue;
        end
        if (k % 64 == 1 && frame_is_data[k / 64] && frame_previous_data[k / 64] > 0) begin
          previous = (k / 64 - frame_previous_data[k / 64] + frame_count) % frame_count;
          forwarded[k][31:16] = payload_crc[previous];
        end
        if (!align_line_word(k)) begin
          fail($sformatf("%s: no DBI byte clears forwarded word %0d", what, k));
          return;
        end
      end
      for (int f = 0; f < frame_count && pass == 0; f++) begin
        payload_crc[f] = 16'hFFFF;
        for (int j = 2; j < align_frame_words; j++) begin
          payload_crc[f] = crc16_word(payload_crc[f], forwarded[64 * f + j][127:0]);
        end
      end
    end

    // Every data header now carries the right CRC, and the frame types and sequence numbers are the set's own, so
    // the frame table keeps its sequence errors and loses any CRC error.
    for (int f = 0; f < frame_count; f++) begin
      frame_crc_error[f] = 0;
    end
  endtask

  // Takes out the set's skip words and puts one after every period-th frame, to be sent as they stand. The far
  // end goes on at the marker of next_frame, counted over the passes of the set.
  logic [151:0] align_copy [];

  function automatic void align_skips_every(input int period, input longint next_frame);
    int count;
    align_copy = new[u_far_end.stim_count];
    for (int i = 0; i < u_far_end.stim_count; i++) begin
      align_copy[i] = u_far_end.stim[i];
    end
    count = u_far_end.first_marker;
    for (int f = 0; f < frame_count; f++) begin
      for (int j = 0; j < align_frame_words; j++) begin
        u_far_end.stim[count] = align_copy[align_line_of[64 * f + j]];
        u_far_end.stim_index[count] = 64 * f + j;
        count++;
      end
      if (f % period == period - 1 || f == frame_count - 1) begin
        u_far_end.stim[count] = u_far_end.skip_word;
        u_far_end.stim_index[count] = -1;
        count++;
      end
    end
    u_far_end.stim_count = count;
    u_far_end.skip_mode = SkipVectors;
    align_map_lines();
    u_far_end.lap = int'(next_frame / frame_count);
    u_far_end.position = align_line_of[64 * int'(next_frame % frame_count)];
  endfunction

  // ALIGNMENT ATTEMPTS AT THE PORTS
  // With cfg_rsel at WIRE_LOCK, every time at which all mapped wires show their lock is an alignment attempt,
  // and an attempt that sts_lock does not follow is a failed alignment. The spare's bit is followed too, for a
  // fall or for no lock where sts_lock rises.
  bit          align_watch = 0;
  int          align_attempts;
  int          align_rises;
  int          align_spare_drops;
  bit          align_all_before;
  logic        align_lock_before;
  logic        align_spare_before;

  always @(negedge clk_core) begin
    bit all_locked;
    if (align_watch) begin
      all_locked = sts_rdata[17:0] == 18'h3FFFF;
      align_attempts += int'(all_locked && !align_all_before);
      align_rises += int'(sts_lock && !align_lock_before);
      align_spare_drops += int'(!sts_rdata[18] && (align_spare_before || (sts_lock && !align_lock_before)));
      align_all_before = all_locked;
      align_lock_before = sts_lock;
      align_spare_before = sts_rdata[18];
    end
  end

  // MAP CHANGE ONTO A WIRE THAT LOCKED ALONE
  // Each form sets the lags and the spare's copy under a slice reset and locks. Form 0 has the data and DBI wires
  // at 0 to 7 bits and the spare at 13, so the spare presents its marker a word after them. Form 1 has them at 8
  // to 15 and the spare at 6, a word before. Form 2 has wires 5 and 9 at 0 to 7 and the rest at 8 to 15, so that
  // frame lock moves those two from offset o to o - 8. There wire 9 goes onto the spare, breaks for four frames,
  // is mended, locks again on its own while the slice stays locked, and comes back with CONTROL = 0. MAP and then
  // CONTROL are written in consecutive cycles. Every forwarded word must stay right, the lock must be kept, and
  // LOCK_LOSSES must count the slice reset alone.
  //
  // Forms 3 and 4 have the lags of form 0 and the marker pattern in payload word 53 on data wires 0 to 11 in
  // every frame, with no skip word, and release the reset at word 2, so that those wires take word 53 first and
  // the alignment fails once. In form 3 the spare copies wire 2 or 0, one of those wires, and the wire goes onto
  // the spare. One of its markers is then corrupted, so it takes word 53 alone while the slice stays locked and
  // must be sent to hunt again there. It must be unlocked four frames on and locked on the marker later, before
  // it is mapped back with CONTROL = 0. In form 4 the spare
  // copies wire 14, which lacks the pattern, so its candidate is the marker, which every mapped wire saw. It must
  // keep its lock through the failed alignment and show it when sts_lock rises.
  localparam int AlignLags [18] = '{4, 2, 7, 3, 0, 0, 4, 7, 3, 1, 1, 7, 5, 1, 2, 6, 3, 4};
  localparam int AlignMapTrials = 8;
  localparam int AlignMapForm [AlignMapTrials] = '{0, 1, 1, 1, 2, 3, 3, 4};
  localparam int AlignMapWire [AlignMapTrials] = '{12, 13, 16, 17, 9, 2, 0, 14};
  localparam int AlignSpareLag [AlignMapTrials] = '{13, 6, 6, 6, 11, 13, 13, 5};
  localparam logic [18:0] AlignMapPatternWires = 19'h00FFF;
  localparam int AlignMapPatternWord = 53;

  // steps after the lock
  localparam int StepWireLock = 0;         // WIRE_LOCK shows the wires of align_step_mask as align_step_value
  localparam int StepMap = 1;              // MAP and CONTROL written, three frames followed with the lock kept
  localparam int StepFault = 2;            // the wire of the case stuck at 0 or mended
  localparam int StepLoseMarker = 3;       // one bit flipped in the next marker of the wire of the case

  // MARKER PATTERN IN A FREE HEADER BYTE
  // Data wire 7 carries the marker pattern on the line in every header, and in payload word 63 of every frame
  // 3 mod 4. Each lag set is locked first with a hunt that starts in mid-frame. Then one marker arrives with wire 7
  // at 8'h5A, and after that slice resets are released on each word of a frame in turn. Last, a hunt starts
  // early in a frame 3 mod 4, so that wire 7 takes word 63 first and misses it a frame later, next to a marker.
  // A skip word stands in every gap between trials and in none within a trial, which lasts well under 1,024
  // words, because a skip word counted inside a wire's frame would move a candidate on the header to the marker.
  //
  // Bounds, from the alignment rules. A wire that loses its marker takes the next one and locks on the third
  // after the lost one, while the others keep their lock. When it then presents its marker a word apart from
  // them, the wires of the earlier word move from o to o - 8 and the slice locks on the next marker, so within
  // four. After a slice reset the reload ends within 40 core cycles, so each wire starts its hunt within about
  // 41 words of the release, in the frame of the release (R) or the next. It takes the first marker after that,
  // no later than R + 2, and locks on the third, no later than R + 4. Wires a word apart may take markers of two
  // consecutive frames, and a move back a word adds one, so within five markers of the release. A candidate on
  // word 63 costs its wire the next frame, and the word after the miss is passed over, so that trial allows six.
  // Every trial must count exactly one loss and forward every frame from its restart right.
  localparam int AlignHeaderSetTrials = 67;

  // MARKER PATTERN IN ONE PAYLOAD WORD ON 10 TO 17 MAPPED WIRES
  // The pattern sits in payload word 53 (or 30) on some of the mapped wires in every frame, with random lags and a
  // skip word after every third frame. Each hunt starts after a slice reset early in the frame that follows a skip
  // word, so that the wires with the pattern take that word first and lock on it before the next skip word. When
  // some mapped wires lack the pattern there, the alignment fails and every wire hunts again after its own next
  // marker until all take the marker.
  //
  // Bound, from the alignment rules: the hunts start in the frame of the release (F). The wires with the pattern
  // lock on its word in frame F + 2, the rest on the marker of F + 3, and the alignment fails there. Those sent on
  // take the marker after their own next one and lock two frames later, the wires of the payload word on the
  // marker of F + 6 and the others on that of F + 7. Wires that then present their markers a word apart move
  // back a word and lock on the next marker, so the slice locks on one of the first eight markers after the
  // release. LOCK_LOSSES must equal the falls of sts_lock and the failed alignments seen at WIRE_LOCK, and the
  // frames from the lock must be right. Fewer than 10 wires never pass the vote, so that trial locks at once.
  localparam int AlignPayloadTrials = 8;
  localparam int AlignPayloadWires [AlignPayloadTrials] = '{17, 16, 15, 12, 11, 10, 17, 9};
  localparam int AlignPayloadWord [AlignPayloadTrials] = '{53, 53, 53, 53, 53, 53, 30, 53};

  // PLAN OF A TRIAL
  string       align_what;
  bit          align_lost_marker;        // a marker with wire 7 at 8'h5A in place of a slice reset
  int          align_assert_frames;      // the reset starts at align_assert_word of a frame whose index is
  int          align_assert_frame;       // align_assert_frame modulo align_assert_frames
  int          align_assert_word;
  int          align_release_frames;     // and ends likewise
  int          align_release_frame;
  int          align_release_word;
  int          align_bound;              // markers after the release within which forwarding restarts
  bit          align_count_attempts;     // alignment attempts followed at WIRE_LOCK during the restart
  int          align_failures;           // failed alignments expected there, -1 for any
  bit          align_spare_kept;         // the spare keeps its lock from its first one
  int          align_frames;             // clean frames followed from the restart
  int          align_step_count;
  int          align_step_kind [8];
  logic [18:0] align_step_mask [8];
  logic [18:0] align_step_value [8];
  int          align_step_wire;
  longint      align_next_frame;         // frame after the one in which the reset started

  function automatic int align_trials(input int kind);
    return kind == AlignMapChange ? AlignMapTrials : kind == AlignHeaderPattern ? 3 * AlignHeaderSetTrials
           : kind == AlignPayloadPattern ? AlignPayloadTrials : 0;
  endfunction

  function automatic void align_add_step(input int kind, input logic [18:0] mask, input logic [18:0] value);
    align_step_kind[align_step_count] = kind;
    align_step_mask[align_step_count] = mask;
    align_step_value[align_step_count] = value;
    align_step_count++;
  endfunction

  // Where the reset starts and ends, the bound and the steps. Resets start 14 words before their release, or 30
  // where that would fall on the words after a header, whose count the reset may drop on its way to clk_core.
  function automatic void align_plan(input int kind, input int t);
    int form;
    int trial;
    align_lost_marker = 0;
    align_assert_frames = 1;
    align_assert_frame = 0;
    align_assert_word = 54;
    align_release_frames = 1;
    align_release_frame = 0;
    align_release_word = 20;
    align_bound = 5;
    align_count_attempts = 0;
    align_failures = -1;
    align_spare_kept = 0;
    align_frames = 2;
    align_step_count = 0;
    case (kind)
      AlignMapChange: begin
        form = AlignMapForm[t];
        align_step_wire = AlignMapWire[t];
        align_what = $sformatf("map change onto the spare at lag %0d for wire %0d, data and DBI wires at %s",
                               AlignSpareLag[t], align_step_wire, form == 1 ? string'("8 to 15")
                               : form == 2 ? string'("8 to 15 but wires 5 and 9") : string'("0 to 7"));
        if (form >= 3) begin
          align_assert_word = 50;
          align_release_word = 2;
          align_bound = 8;
          align_count_attempts = 1;
          align_failures = 1;
          align_spare_kept = form == 4;
          align_what = {align_what, $sformatf(", pattern in payload word %0d on wires 0 to 11, %s",
                                              AlignMapPatternWord, form == 3 ? string'("wire relocks alone")
                                              : string'("spare on the marker"))};
        end
        align_add_step(StepWireLock, AllWires, AllWires);
        align_add_step(StepMap, '0, MapOverride);
        if (form == 3) begin
          align_add_step(StepLoseMarker, '0, '0);
          align_add_step(StepWireLock, 19'(1) << align_step_wire, '0);
          align_add_step(StepWireLock, 19'(1) << align_step_wire, 19'(1) << align_step_wire);
        end
        if (form == 2) begin
          align_add_step(StepFault, '0, FaultStuck0);
          align_add_step(StepWireLock, 19'(1) << align_step_wire, '0);
          align_add_step(StepFault, '0, FaultNone);
          align_add_step(StepWireLock, 19'(1) << align_step_wire, 19'(1) << align_step_wire);
        end
        align_add_step(StepMap, '0, '0);
      end
      AlignHeaderPattern: begin
        trial = t % AlignHeaderSetTrials;
        align_what = $sformatf("pattern in wire 7's header byte, lag set %0d, ", t / AlignHeaderSetTrials);
        align_frames = 1;
        if (trial == 0) begin
          align_what = {align_what, "hunt from mid-frame"};
        end else if (trial == 1) begin
          align_what = {align_what, "marker lost on wire 7"};
          align_lost_marker = 1;
          align_bound = 4;
        end else begin
          // releases at each word of a frame 0 or 1 mod 4, and last at word 4 of a frame 3 mod 4
          align_release_word = trial == AlignHeaderSetTrials - 1 ? 4 : trial - 2;
          align_release_frames = 4;
          align_release_frame = trial == AlignHeaderSetTrials - 1 ? 3 : trial % 2;
          align_assert_word = (align_release_word + 50) % 64;
          if (align_assert_word >= 1 && align_assert_word <= 12) begin
            align_assert_word = (align_release_word + 34) % 64;
          end
          align_assert_frames = 4;
          align_assert_frame = (align_release_frame + (align_assert_word > align_release_word ? 3 : 0)) % 4;
          align_what = {align_what, trial == AlignHeaderSetTrials - 1
                        ? string'("hunt from a frame with the pattern in word 63")
                        : $sformatf("slice reset released at word %0d", align_release_word)};
          align_bound = trial == AlignHeaderSetTrials - 1 ? 6 : 5;
        end
      end
      AlignPayloadPattern: begin
        // reset late in a frame 2 mod 3, which a skip word follows, release at word 2 of the next frame
        align_assert_frames = 3;
        align_assert_frame = 2;
        align_assert_word = 50;
        align_release_frames = 3;
        align_release_frame = 0;
        align_release_word = 2;
        align_bound = 8;
        align_count_attempts = 1;
        align_what = $sformatf("pattern in payload word %0d on %0d mapped wires, skip after every third frame",
                               AlignPayloadWord[t], AlignPayloadWires[t]);
      end
      default: ;
    endcase
  endfunction

  // Lags, payload and far end of a trial, set while the slice side is in reset.
  task automatic align_setup(input int kind, input int t);
    int form;
    int first;
    bit build;
    string lags;
    build = 0;
    align_pattern_wires = '0;
    align_pattern_word = -1;
    align_header_wire = -1;
    align_last_word_wire = -1;
    case (kind)
      AlignMapChange: begin
        form = AlignMapForm[t];
        for (int w = 0; w < 18; w++) begin
          u_far_end.lag[w] = AlignLags[w] + (form == 0 || form >= 3 || (form == 2 && (w == 5 || w == 9)) ? 0 : 8);
        end
        u_far_end.lag[18] = AlignSpareLag[t];
        u_far_end.spare_source = align_step_wire;
        u_far_end.skip_mode = SkipSparse;
        if (form >= 3) begin
          // A skip word would move a candidate on word 53 to the marker, and clk_slc runs slow in this run.
          align_pattern_wires = AlignMapPatternWires;
          align_pattern_word = AlignMapPatternWord;
          u_far_end.skip_mode = SkipNone;
        end
        build = t == 0 || form >= 3;
      end
      AlignHeaderPattern: begin
        // set 0 has every wire at 0 to 7 bits; sets 1 and 2 straddle the byte boundary with wire 7 late or early
        if (t % AlignHeaderSetTrials == 0) begin
          for (int w = 0; w < align_wires; w++) begin
            u_far_end.lag[w] = t == 0 ? random_below(8) : random_below(16);
          end
          if (t > 0) begin
            u_far_end.lag[3] = 7;
            u_far_end.lag[4] = 8;
            u_far_end.lag[7] = t < 2 * AlignHeaderSetTrials ? 8 + random_below(8) : random_below(8);
          end
          u_far_end.spare_source = -1;
          u_far_end.skip_mode = SkipEveryGap;
          align_header_wire = 7;
          align_last_word_wire = 7;
          build = 1;
        end
      end
      AlignPayloadPattern: begin
        first = random_below(18);
        for (int n = 0; n < AlignPayloadWires[t]; n++) begin
          align_pattern_wires[(first + 1 + n) % 18] = 1'b1;
        end
        for (int w = 0; w < align_wires; w++) begin
          u_far_end.lag[w] = random_below(16);
        end
        u_far_end.spare_source = -1;
        align_pattern_word = AlignPayloadWord[t];
        build = 1;
      end
      default: ;
    endcase
    clear_faults();
    if (build) begin
      align_build_payload(align_what);
    end
    if (kind == AlignPayloadPattern) begin
      align_skips_every(3, align_next_frame);
      align_what = $sformatf("%s (%h)", align_what, align_pattern_wires);
    end
    lags = "";
    for (int w = 0; w < align_wires; w++) begin
      lags = {lags, $sformatf(" %0d", u_far_end.lag[w])};
    end
    align_what = {align_what, ", lags", lags};
  endtask

  // Waits for forwarding to restart at a marker, which must be one of the first bound markers that the far end
  // sends after frame word start_index, and then demands clean frames.
  task automatic align_restart(input longint start_index, input int bound, input int frames, input string what);
    longint last_marker;
    last_marker = 64 * (start_index / 64 + bound);
    while (!(sb_resyncs != sb_disturbed_at && sb_state == Track) && u_far_end.newest_index < last_marker + 64) begin
      @(posedge clk_core);
    end
    if (sb_resyncs == sb_disturbed_at || sb_state != Track || sb_run_start > last_marker) begin
      fail($sformatf("%s: no frame lock on the first %0d markers after word %0d (frame %0d, word %0d)", what, bound,
                     start_index, start_index / 64, start_index % 64));
      return;
    end
    $display("%s: forwarding restarts at the marker of frame %0d, %0d frames after word %0d of frame %0d", what,
             sb_run_start / 64, sb_run_start / 64 - start_index / 64, start_index % 64, start_index / 64);
    sb_strict();
    wait_frames(frames, 64 * (frames + 2), what);
  endtask

  task automatic test_alignment();
    logic [31:0] value;
    longint start_index;
    int line;
    int kind;
    kind = test_name == "lags" ? AlignMapChange : test_name == "faults_early" ? AlignHeaderPattern
           : test_name == "faults_late" ? AlignPayloadPattern : AlignNone;
    for (int t = 0; t < align_trials(kind); t++) begin
      align_plan(kind, t);

      // counters read in mid-frame, and for the header pattern a skip word in the gap ahead of the trial
      wait_mid_frame();
      rebase_counters();
      if (kind == AlignHeaderPattern) begin
        u_far_end.skip_mode = SkipEveryGap;
      end

      if (align_lost_marker) begin
        // the marker two frames on, in a frame that is not 3 mod 4, with wire 7 at 8'h5A
        start_index = 64 * (u_far_end.newest_index / 64 + 2);
        if (start_index / 64 % 4 == 3) begin
          start_index += 64;
        end
        line = align_line_of[int'(start_index % forwarded_count)];
        wait (u_far_end.newest_index >= start_index - 32);
        u_far_end.skip_mode = SkipNone;
        sb_allow_resync();
        u_far_end.stim[line][8*7 +: 8] = 8'h5A;
        wait (u_far_end.newest_index >= start_index + 8);
        u_far_end.stim[line][8*7 +: 8] = 8'hE4;
      end else begin
        wait (u_far_end.newest_index % (64 * align_assert_frames) == 64 * align_assert_frame + align_assert_word);
        if (kind == AlignHeaderPattern) begin
          u_far_end.skip_mode = SkipNone;
        end
        assert_slice_reset();
        align_next_frame = u_far_end.newest_index / 64 + 1;
        #(10000);
        align_setup(kind, t);
        if (align_count_attempts) begin
          @(negedge clk_core);
          cfg_rsel = RegWireLock;
          align_attempts = 0;
          align_rises = 0;
          align_spare_drops = 0;
          align_all_before = 0;
          align_lock_before = 0;
          align_spare_before = 0;
          align_watch = 1;
        end
        wait (u_far_end.newest_index % (64 * align_release_frames) == 64 * align_release_frame + align_release_word);
        release_resets(0, 1);
        start_index = u_far_end.newest_index;
      end
      align_restart(start_index, align_bound, align_frames, align_what);
      if (align_watch) begin
        align_watch = 0;
        $display("%s: %0d alignment attempts, %0d rises of sts_lock, spare unlocked %0d times", align_what,
                 align_attempts, align_rises, align_spare_drops);
        loss_min += align_attempts - align_rises;
        loss_max += align_attempts - align_rises;
        if (align_failures >= 0 && align_attempts - align_rises != align_failures) begin
          fail($sformatf("%s: %0d failed alignments at WIRE_LOCK, expected %0d", align_what,
                         align_attempts - align_rises, align_failures));
        end
        if (align_spare_kept && align_spare_drops != 0) begin
          fail($sformatf("%s: WIRE_LOCK showed the spare unlocked %0d times after its lock", align_what,
                         align_spare_drops));
        end
      end

      // map changes, and the wire on the spare broken and mended
      map_change_falls = lock_falls;
      for (int s = 0; s < align_step_count; s++) begin
        case (align_step_kind[s])
          StepWireLock: begin
            for (int i = 0; i < 300; i++) begin
              read_register(RegWireLock, value);
              if ((value[18:0] & align_step_mask[s]) == align_step_value[s] && (i >= 80 || align_step_value[s] != 0))
              begin
                break;
              end
            end
            if ((value[18:0] & align_step_mask[s]) != align_step_value[s]) begin
              fail($sformatf("%s: WIRE_LOCK reads %h, expected %h under mask %h", align_what, value,
                             align_step_value[s], align_step_mask[s]));
            end
          end
          StepMap: begin
            wait_for_map_change(align_what);
            cfg_valid = 1'b1;
            cfg_addr = RegMap;
            cfg_wdata = 32'(align_step_wire);
            @(negedge clk_core);
            cfg_addr = RegControl;
            cfg_wdata = 32'(align_step_value[s]);
            @(negedge clk_core);
            cfg_valid = 1'b0;
            wait_busy_clear(align_what);
            wait_frames(3, 400, align_what);
          end
          StepLoseMarker: begin
            u_far_end.corrupt_marker_wire = align_step_wire;
            u_far_end.corrupt_left = 1;
          end
          default: set_fault(align_step_wire, int'(align_step_value[s]));
        endcase
        expect_lock_kept($sformatf("%s, step %0d", align_what, s));
      end

      check_counters(align_what);
      if (kind == AlignHeaderPattern && (loss_min != 1 || loss_max != 1)) begin
        fail($sformatf("%s: sts_lock fell %0d times", align_what, loss_min));
      end
    end
  endtask
