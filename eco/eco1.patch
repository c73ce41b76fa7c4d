diff --git a/rtl/slice/bow_slice.sv b/rtl/slice/bow_slice.sv
index d27703d..0ce248a 100644
--- a/rtl/slice/bow_slice.sv
+++ b/rtl/slice/bow_slice.sv
@@ -190,6 +190,7 @@ module bow_slice #(
     .clk            (clk_slc),
     .rst_n          (slc_rst_n),
     .frame_lock     (frame_lock),
+    .counting       (slc_resumed && !slc_stop && !overflow),
     .map_change     (map_change),
     .write          (write),
     .write_marker   (write_marker),
diff --git a/rtl/slice/frame_crc.sv b/rtl/slice/frame_crc.sv
index ebb3e24..2622945 100644
--- a/rtl/slice/frame_crc.sv
+++ b/rtl/slice/frame_crc.sv
@@ -3,6 +3,7 @@ module frame_crc (
   input  logic         clk,
   input  logic         rst_n,
   input  logic         frame_lock,
+  input  logic         counting,        // the elastic buffer takes this cycle's word
   input  logic         map_change,      // the frame in flight mixes two maps
   input  logic         write,
   input  logic         write_marker,
@@ -88,8 +89,9 @@ module frame_crc (
       sequence_error <= 1'b0;
     end else begin
       payload <= payload_word;
-      crc_error <= data_header && chain_valid && !map_change && data[31:16] != crc_run;
-      sequence_error <= data_header && chain_valid && !map_change && data[15:8] != sequence_number + 8'd1;
+      crc_error <= data_header && counting && chain_valid && !map_change && data[31:16] != crc_run;
+      sequence_error <= data_header && counting && chain_valid && !map_change
+                        && data[15:8] != sequence_number + 8'd1;
 
       if (write) begin
         expect_header <= write_marker;
@@ -99,8 +101,9 @@ module frame_crc (
         data_frame <= !data[0];
       end
 
-      // A frame that mixes two maps is not a reference for the next header.
-      if (map_change) begin
+      // A frame that mixes two maps is not a reference for the next header, and neither is one that the
+      // elastic buffer did not take, so that after a core reset alone no count refers to a word from before it.
+      if (map_change || !counting) begin
         chain_valid <= 1'b0;
       end else if (data_header) begin
         chain_valid <= 1'b1;
diff --git a/rtl/slice/frame_sync.sv b/rtl/slice/frame_sync.sv
index 70ecbe5..7e57d55 100644
--- a/rtl/slice/frame_sync.sv
+++ b/rtl/slice/frame_sync.sv
@@ -122,7 +122,9 @@ module frame_sync (
       end else if (all_locked && marker_word) begin
         frame_lock <= 1'b1;
         write <= 1'b1;
-      end else if (locked_marker) begin
+      end else if (locked_marker && !(|rehunt)) begin
+        // Markers that follow a failed alignment in the next word belong to the same attempt, so that one
+        // attempt counts once.
         late <= 1'b1;
       end
     end
diff --git a/tb/bow_slice_tb.sv b/tb/bow_slice_tb.sv
index 5b4fc97..018b6b4 100644
--- a/tb/bow_slice_tb.sv
+++ b/tb/bow_slice_tb.sv
@@ -236,7 +236,7 @@ module bow_slice_tb;
   bit           frame_sequence_error [MaxFrames];
   int           frame_previous_data [MaxFrames];   // frames back to the previous data frame
 
-  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [127:0] word);
+  function automatic logic [15:0] crc16_bits(input logic [15:0] crc, input logic [127:0] word);
     logic [15:0] value;
     value = crc;
     for (int b = 127; b >= 0; b--) begin
@@ -249,6 +249,34 @@ module bow_slice_tb;
     return value;
   endfunction
 
+  // The frame tables are rebuilt after every change of the payload, so the CRC takes a byte per step from a
+  // table of the bit-serial steps. MAIN checks it against the bit-serial form.
+  logic [15:0] crc_table [256];
+
+  task automatic build_crc_table();
+    logic [15:0] value;
+    for (int n = 0; n < 256; n++) begin
+      value = 16'(n) << 8;
+      for (int b = 0; b < 8; b++) begin
+        value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
+      end
+      crc_table[n] = value;
+    end
+  endtask
+
+  // Loop bounds that are variables, so that the simulator keeps these loops rolled at each of their many inlined
+  // call sites instead of copying their bodies.
+  int word_bytes = 16;
+
+  function automatic logic [15:0] crc16_word(input logic [15:0] crc, input logic [127:0] word);
+    logic [15:0] value;
+    value = crc;
+    for (int i = word_bytes - 1; i >= 0; i--) begin
+      value = {value[7:0], 8'h00} ^ crc_table[value[15:8] ^ word[8*i +: 8]];
+    end
+    return value;
+  endfunction
+
   // Figures of the set, in the order of the vector files' description.
   localparam int InfoStimWords = 0;
   localparam int InfoForwardedWords = 1;
@@ -343,7 +371,7 @@ module bow_slice_tb;
 
   function automatic logic [127:0] restored_word(input logic [151:0] line);
     logic [127:0] word;
-    for (int w = 0; w < 16; w++) begin
+    for (int w = 0; w < word_bytes; w++) begin
       word[8*w +: 8] = line[8*w +: 8] ^ line[8*(w < 8 ? 16 : 17) +: 8];
     end
     return word;
@@ -353,10 +381,16 @@ module bow_slice_tb;
   // there from frame to frame, and gives the scoreboard the words and headers that follow. Only for a set with
   // no stuck wire and no remap, whose forwarded words are the line with DBI undone.
   task automatic fill_payload(input int wire_index, input int word_index, input logic [7:0] value);
+    fill_words(wire_index, word_index, word_index, value);
+    build_frame_table("fill");
+  endtask
+
+  // The same over payload words first_word to last_word, leaving the rebuild of the frame table to the caller.
+  task automatic fill_words(input int wire_index, input int first_word, input int last_word, input logic [7:0] value);
     int k;
     for (int i = 0; i < u_far_end.stim_count; i++) begin
       k = u_far_end.stim_index[i];
-      if (k >= 0 && k % 64 == word_index) begin
+      if (k >= 0 && k % 64 >= first_word && k % 64 <= last_word) begin
         if (forwarded[k][127:0] != restored_word(u_far_end.stim[i])) begin
           fail($sformatf("fill: forwarded word %0d is not stimulus line %0d with DBI undone", k, i));
           return;
@@ -365,7 +399,54 @@ module bow_slice_tb;
         forwarded[k][127:0] = restored_word(u_far_end.stim[i]);
       end
     end
-    build_frame_table("fill");
+  endtask
+
+  // A fill leaves the CRC fields of the headers as they were. This writes the CRC of the previous data frame's
+  // payload into every data header again, keeping the header's DBI byte, so that only the set's own sequence jump
+  // at the start of each pass is left. Fills do not change the frame types, so the table of the last rebuild
+  // still holds them.
+  task automatic update_header_crcs();
+    logic [15:0] payload_crc [MaxFrames];
+    logic [127:0] header;
+    logic [7:0] inversion;
+    int k;
+    int f;
+    for (int g = 0; g < frame_count; g++) begin
+      payload_crc[g] = 16'hFFFF;
+      for (int j = 2; j < 64; j++) begin
+        payload_crc[g] = crc16_word(payload_crc[g], forwarded[64 * g + j][127:0]);
+      end
+    end
+    for (int i = 0; i < u_far_end.stim_count; i++) begin
+      k = u_far_end.stim_index[i];
+      f = k / 64;
+      if (k >= 0 && k % 64 == 1 && frame_is_data[f] && frame_previous_data[f] > 0) begin
+        header = forwarded[k][127:0];
+        header[31:16] = payload_crc[(f - frame_previous_data[f] + frame_count) % frame_count];
+        inversion = u_far_end.stim[i][8*16 +: 8];
+        u_far_end.stim[i][8*2 +: 8] = header[23:16] ^ inversion;
+        u_far_end.stim[i][8*3 +: 8] = header[31:24] ^ inversion;
+        forwarded[k][127:0] = restored_word(u_far_end.stim[i]);
+        if (forwarded[k][127:0] != header) begin
+          fail($sformatf("header CRC: header %0d is not stimulus line %0d with DBI undone", k, i));
+          return;
+        end
+      end
+    end
+    build_frame_table("header CRC");
+  endtask
+
+  // Flips bit 0 of one field of one frame's header on the line: field 1 is the sequence number, 2 the CRC. The
+  // caller rebuilds the frame table.
+  task automatic corrupt_header(input int frame_index, input int field);
+    int k;
+    for (int i = 0; i < u_far_end.stim_count; i++) begin
+      k = u_far_end.stim_index[i];
+      if (k == 64 * frame_index + 1) begin
+        u_far_end.stim[i][8 * field] = ~u_far_end.stim[i][8 * field];
+        forwarded[k][127:0] = restored_word(u_far_end.stim[i]);
+      end
+    end
   endtask
 
   // RESET TRACKING
@@ -659,8 +740,68 @@ module bow_slice_tb;
     end
   end
 
+  // Four consecutive headers watched at the eb_ port after a core reset, from frame header_watch on, -1 for none
+  longint header_watch;
+  bit     header_taken [4];
+
+  // Header check of the forwarded stream by the interface's rules, for windows in which the partition may lock on
+  // a payload word: every data header after the first since a rise of sts_lock is judged against the data frame
+  // that was forwarded before it.
+  bit          model_on;
+  bit          model_expect_header;
+  bit          model_data_frame;
+  bit          model_chain_valid;
+  logic [15:0] model_crc;
+  logic [7:0]  model_sequence;
+  int          model_crc_errors;
+  int          model_sequence_errors;
+  int          model_words;          // forwarded words since the last marker
+  int          model_markers;
+  int          model_set_frames;     // markers followed by a header of the set
+  int          model_word41_frames;  // markers followed by payload word 41 of the set
+
+  // Place in its frame of the newest word of the set with this value, -1 for none.
+  function automatic int frame_position(input logic [127:0] data);
+    for (longint j = u_far_end.newest_index; j >= 0 && j > u_far_end.newest_index - 1000; j--) begin
+      if (forwarded[int'(j % forwarded_count)][128:0] == {1'b0, data}) begin
+        return int'(j % 64);
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic void model_word(input logic [128:0] word);
+    int position;
+    if (word[128]) begin
+      model_markers++;
+      model_expect_header = 1;
+      model_words = 0;
+      return;
+    end
+    model_words++;
+    if (model_expect_header) begin
+      model_expect_header = 0;
+      position = frame_position(word[127:0]);
+      model_set_frames += int'(position == 1);
+      model_word41_frames += int'(position == 41);
+      model_data_frame = !word[0];
+      if (model_data_frame) begin
+        if (model_chain_valid) begin
+          model_crc_errors += int'(word[31:16] != model_crc);
+          model_sequence_errors += int'(word[15:8] != 8'(model_sequence + 8'd1));
+        end
+        model_chain_valid = 1;
+        model_crc = 16'hFFFF;
+        model_sequence = word[15:8];
+      end
+    end else if (model_data_frame) begin
+      model_crc = crc16_word(model_crc, word[127:0]);
+    end
+  endfunction
+
   // ERROR AND LOCK MONITORS
   longint error_pulses;
+  int     lock_rises;
   int     lock_falls;
   logic   previous_lock;
   longint busy_write_edge;     // edge of a write whose transfer is being timed, -1 for none
@@ -705,7 +846,17 @@ module bow_slice_tb;
       // forwarded words
       if (eb_valid) begin
         eb_words++;
+        if (header_watch >= 0) begin
+          for (int j = 0; j < 4; j++) begin
+            if ({eb_marker, eb_data} == forwarded[int'((64 * (header_watch + j) + 1) % forwarded_count)][128:0]) begin
+              header_taken[j] = 1;
+            end
+          end
+        end
         scoreboard_word({eb_marker, eb_data});
+        if (model_on) begin
+          model_word({eb_marker, eb_data});
+        end
       end
 
       // error pulses and lock losses
@@ -718,6 +869,11 @@ module bow_slice_tb;
         loss_min++;
         loss_max++;
       end
+      // The first forwarded word of a lock comes at least one cycle after sts_lock rises.
+      if (!previous_lock && sts_lock && rst_core_n) begin
+        lock_rises++;
+        model_chain_valid = 0;
+      end
       previous_lock = sts_lock;
 
       // configuration transfer timing
@@ -1354,6 +1510,59 @@ module bow_slice_tb;
     losses = int'(16'(losses_after[15:0] - losses_before[15:0]));
   endtask
 
+  // Follows WIRE_LOCK in every cycle and counts the alignment attempts, each being a time when all mapped wires
+  // show their lock together. A failed attempt sends every wire on, so that lock falls within a frame, and the
+  // window opens and closes on such a fall, when every attempt inside it has been decided and counted.
+  task automatic count_alignment_attempts(input logic [18:0] mask, input int wanted, output int attempts,
+                                          output int losses);
+    logic [31:0] losses_before;
+    logic [31:0] losses_after;
+    bit all_locked;
+    bit all_locked_before;
+    int cycles;
+
+    // opening fall
+    @(negedge clk_core);
+    cfg_rsel = RegWireLock;
+    repeat (2) @(negedge clk_core);
+    all_locked_before = (sts_rdata[18:0] & mask) == mask;
+    for (cycles = 0; cycles < 2000; cycles++) begin
+      @(negedge clk_core);
+      all_locked = (sts_rdata[18:0] & mask) == mask;
+      if (all_locked_before && !all_locked) begin
+        break;
+      end
+      all_locked_before = all_locked;
+    end
+    if (cycles == 2000) begin
+      fail("alignment attempts: the mapped wires never left a lock that they all showed");
+    end
+    read_register(RegLockLosses, losses_before);
+
+    // Two attempts are at least two frames apart, so none is missed while the register is read.
+    @(negedge clk_core);
+    cfg_rsel = RegWireLock;
+    repeat (2) @(negedge clk_core);
+    attempts = 0;
+    all_locked_before = 0;
+    for (cycles = 0; cycles < 1000 * wanted; cycles++) begin
+      @(negedge clk_core);
+      all_locked = (sts_rdata[18:0] & mask) == mask;
+      if (!all_locked_before && all_locked) begin
+        attempts++;
+      end
+      if (all_locked_before && !all_locked && attempts == wanted) begin
+        break;
+      end
+      all_locked_before = all_locked;
+    end
+    read_register(RegLockLosses, losses_after);
+    losses = int'(16'(losses_after[15:0] - losses_before[15:0]));
+    if (attempts != wanted || all_locked) begin
+      fail($sformatf("alignment attempts: %0d of %0d seen in %0d cycles", attempts, wanted, cycles));
+    end
+  endtask
+
   task automatic test_lags();
     int lock_low;
     int losses;
@@ -1421,6 +1630,18 @@ module bow_slice_tb;
         fail($sformatf("markers over three words: wires %h never left their lock", AllWires & ~unlocked));
       end
     end
+
+    // One failed alignment counts once, although the last wire presents its marker in the cycle after the failure
+    // sends it on. The attempts are counted from WIRE_LOCK alone.
+    begin
+      int attempts;
+      count_alignment_attempts(19'h3FFFF, 6, attempts, losses);
+      $display("markers over three words: %0d alignment attempts, LOCK_LOSSES +%0d", attempts, losses);
+      if (losses != attempts) begin
+        fail($sformatf("markers over three words: LOCK_LOSSES rose by %0d over %0d failed alignments", losses,
+                       attempts));
+      end
+    end
     // Every wire hunts again at once, so the wires at lags 8 to 15 lock one word after the rest. The slice must
     // still slip the earlier wires rather than fail its alignment.
     loss_unbounded = 1;
@@ -1871,6 +2092,152 @@ module bow_slice_tb;
     end
   endtask
 
+  // where the forwarded frames of a window start
+  localparam int FromMarker = 0;
+  localparam int FromWord40 = 40;
+  localparam int FromOtherWords = -1;
+  localparam int NoFrames = -2;
+
+  // Payload with the marker pattern: payload word 40 on logical wires 0 to wires - 1 in every frame, or with wires
+  // at 0 every payload word on every wire. A slice reset alone is asserted at reset_word of the frame after a
+  // skip word, and the window of the given core cycles starts at its release. Whatever the partition does there,
+  // its counters must agree with what the bench sees at the ports: CRC_ERRORS and SEQUENCE_ERRORS with the header
+  // check of the forwarded stream, LOCK_LOSSES with the falls of sts_lock and the alignment attempts that did not
+  // end in frame lock. The outcome depends on the word at which the hunts start, so each placement has its own
+  // expected attempts, rises and falls of sts_lock (the reset's own fall included), lock at the end and frames.
+  task automatic marker_fill(input int wires, input int mode, input int reset_word, input int cycles,
+                             input logic [18:0] mask, input int attempts, input int rises, input int falls,
+                             input bit locked, input int frames_from, input string what);
+    logic [31:0] value [4];
+    int crc;
+    int sequence_count;
+    int overflows;
+    int losses;
+    int seen_attempts;
+    int seen_rises;
+    int seen_falls;
+    int rises_before;
+    int falls_before;
+    int resyncs_before;
+    int last_attempt;
+    bit all_locked;
+    bit all_locked_before;
+    bit marker_lock;
+    marker_lock = frames_from == FromMarker;
+
+    rebase_counters();
+    wait_skip();
+    wait (u_far_end.newest_index % 64 == reset_word);
+    rises_before = lock_rises;
+    falls_before = lock_falls;
+    resyncs_before = sb_resyncs;
+    assert_slice_reset();
+    #(10000);
+
+    // new payload under the reset
+    load_set(set_name);
+    if (wires > 0) begin
+      for (int w = 0; w < wires; w++) begin
+        fill_words(w, 40, 40, 8'hE4);
+      end
+    end else begin
+      for (int w = 0; w < 19; w++) begin
+        fill_words(w, 2, 63, 8'hE4);
+      end
+    end
+    update_header_crcs();
+    u_far_end.skip_mode = mode;
+    if (!marker_lock) begin
+      sb_go_loose();
+    end
+
+    // header check from the release
+    model_on = 1;
+    model_expect_header = 0;
+    model_data_frame = 0;
+    model_chain_valid = 0;
+    model_crc_errors = 0;
+    model_sequence_errors = 0;
+    model_words = 0;
+    model_markers = 0;
+    model_set_frames = 0;
+    model_word41_frames = 0;
+    release_resets(0, 1);
+
+    // WIRE_LOCK in every cycle. An attempt is decided within a few cycles, so the window is drawn out until the
+    // last one is 16 cycles old and, in frame lock, until the forwarded frame is past its header.
+    @(negedge clk_core);
+    cfg_rsel = RegWireLock;
+    repeat (2) @(negedge clk_core);
+    seen_attempts = 0;
+    all_locked_before = 0;
+    last_attempt = 0;
+    for (int i = 0; i < cycles + 400; i++) begin
+      @(negedge clk_core);
+      all_locked = (sts_rdata[18:0] & mask) == mask;
+      if (all_locked && !all_locked_before) begin
+        seen_attempts++;
+        last_attempt = i;
+      end
+      all_locked_before = all_locked;
+      if (i >= cycles && i >= last_attempt + 16 && (!sts_lock || model_words >= 16 && model_words < 40)) begin
+        break;
+      end
+    end
+    wait_core(8);
+    for (int r = 0; r < 4; r++) begin
+      read_register(4'(RegCrcErrors + r), value[r]);
+    end
+    model_on = 0;
+    crc = int'(16'(value[0][15:0] - base_crc));
+    sequence_count = int'(16'(value[1][15:0] - base_sequence));
+    losses = int'(16'(value[2][15:0] - base_losses));
+    overflows = int'(16'(value[3][15:0] - base_overflows));
+    seen_rises = lock_rises - rises_before;
+    seen_falls = lock_falls - falls_before;
+    $display("%s: %0d attempts, sts_lock %0d rises and %0d falls, %0d frames forwarded (%0d of the set, ", what,
+             seen_attempts, seen_rises, seen_falls, model_markers, model_set_frames,
+             "%0d from word 40), CRC_ERRORS +%0d, SEQUENCE_ERRORS +%0d, LOCK_LOSSES +%0d, OVERFLOWS +%0d, ",
+             model_word41_frames, crc, sequence_count, losses, overflows, "locked at the end %0d", sts_lock);
+
+    // counters against the ports
+    if (crc != model_crc_errors || sequence_count != model_sequence_errors) begin
+      fail($sformatf("%s: CRC_ERRORS +%0d and SEQUENCE_ERRORS +%0d, the forwarded headers give %0d and %0d", what,
+                     crc, sequence_count, model_crc_errors, model_sequence_errors));
+    end
+    if (losses != seen_falls + seen_attempts - seen_rises || overflows != 0) begin
+      fail($sformatf("%s: LOCK_LOSSES +%0d and OVERFLOWS +%0d for %0d falls of sts_lock and %0d failed alignments",
+                     what, losses, overflows, seen_falls, seen_attempts - seen_rises));
+    end
+
+    // outcome at this placement
+    if (seen_attempts != attempts || seen_rises != rises || seen_falls != falls || sts_lock != locked) begin
+      fail($sformatf("%s: %0d attempts, %0d rises and %0d falls of sts_lock, lock %0d at the end, expected %s", what,
+                     seen_attempts, seen_rises, seen_falls, sts_lock,
+                     $sformatf("%0d, %0d, %0d and %0d", attempts, rises, falls, locked)));
+    end
+    if (frames_from == NoFrames ? model_markers != 0
+        : model_markers == 0 || model_set_frames != (frames_from == FromMarker ? model_markers : 0)
+          || model_word41_frames != (frames_from == FromWord40 ? model_markers : 0)) begin
+      fail($sformatf("%s: of %0d frames forwarded, %0d start at the marker and %0d at word 40", what, model_markers,
+                     model_set_frames, model_word41_frames));
+    end
+    if (marker_lock && (sb_state != Track || sb_resyncs == resyncs_before)) begin
+      fail({what, ": the frames of the set were not followed"});
+    end
+  endtask
+
+  // The set's own payload back, and frame lock on the marker
+  task automatic restore_payload(input string what);
+    wait_mid_frame();
+    assert_slice_reset();
+    #(10000);
+    load_set(set_name);
+    u_far_end.skip_mode = SkipEveryGap;
+    release_resets(0, 1);
+    relock(3, 2000, what);
+  endtask
+
   // Slice resets swept over the cycles of a configuration transfer and of an elastic-buffer crossing.
   task automatic test_sweeps();
     int wire_a;
@@ -1919,6 +2286,59 @@ module bow_slice_tb;
       relock(2, 800, $sformatf("slice reset %0d cycles into a crossing", k));
     end
     check_counters("sweeps");
+
+    // MARKER PATTERN IN THE PAYLOAD
+    // Logical wire 7 is on the spare here. The hunts start about 18 words after the slice reset is asserted: at
+    // word 22 for a reset at word 4, before word 40, at word 50 for one at word 32, and at word 2 of the next frame
+    // for one at word 48.
+    begin
+      logic [18:0] mask;
+      string what;
+      mask = AllWires & ~(19'(1) << wire_now);
+
+      // Skips in every gap: a candidate on word 40 misses at the next skip, so the wires lock on the marker.
+      for (int wires = 16; wires <= 18; wires++) begin
+        what = $sformatf("marker pattern in word 40 on %0d wires, skips in every gap", wires);
+        marker_fill(wires, SkipEveryGap, 4, 1500, mask, 1, 1, 1, 1, FromMarker, what);
+        restore_payload({what, ": restored"});
+      end
+
+      // Sparse skips, 16 and 17 wires: those wires lock on word 40 and the rest on the marker, so the alignment
+      // fails once, every wire hunts again, and the wires of word 40 take the marker after it.
+      for (int wires = 16; wires <= 17; wires++) begin
+        what = $sformatf("marker pattern in word 40 on %0d wires, sparse skips", wires);
+        marker_fill(wires, SkipSparse, 4, 3000, mask, 2, 1, 1, 1, FromMarker, what);
+        restore_payload({what, ": restored"});
+      end
+
+      // Sparse skips, every mapped wire: a hunt that starts after word 40 locks on the marker. One that starts
+      // before it locks on word 40 and forwards frames from there. Each skip then loses the lock at word 39, and
+      // every wire takes word 40 again at once, so the lock comes back on it two frames later.
+      what = "marker pattern in word 40 on 18 wires, sparse skips, hunt after word 40";
+      marker_fill(18, SkipSparse, 32, 1500, mask, 1, 1, 1, 1, FromMarker, what);
+      restore_payload({what, ": restored"});
+      what = "marker pattern in word 40 on 18 wires, sparse skips, hunt before word 40";
+      marker_fill(18, SkipSparse, 4, 2200, mask, 3, 3, 3, 1, FromWord40, what);
+      restore_payload({what, ": restored"});
+
+      // Marker pattern in every payload word. The wires lock on the first payload word after the hunt starts.
+      // Each skip counted inside such a frame moves the lock one word earlier, and at the header it is lost. With a
+      // skip in every gap a candidate then always misses at the header before it locks, so the slice never locks
+      // again, and a hunt that starts at word 2 never locks at all. With sparse skips the lock moves one word at
+      // each skip, and from word 2 it is lost at the next skip and taken again on word 2.
+      what = "marker pattern in every payload word, skips in every gap, hunt in mid-frame";
+      marker_fill(0, SkipEveryGap, 4, 3000, mask, 1, 1, 2, 0, FromOtherWords, what);
+      restore_payload({what, ": restored"});
+      what = "marker pattern in every payload word, skips in every gap, hunt at word 2";
+      marker_fill(0, SkipEveryGap, 48, 1500, mask, 0, 0, 1, 0, NoFrames, what);
+      restore_payload({what, ": restored"});
+      what = "marker pattern in every payload word, sparse skips, hunt in mid-frame";
+      marker_fill(0, SkipSparse, 4, 1500, mask, 1, 1, 1, 1, FromOtherWords, what);
+      restore_payload({what, ": restored"});
+      what = "marker pattern in every payload word, sparse skips, hunt at word 2";
+      marker_fill(0, SkipSparse, 48, 2200, mask, 3, 3, 3, 1, FromOtherWords, what);
+      restore_payload({what, ": restored"});
+    end
   endtask
 
   task automatic test_config();
@@ -2077,6 +2497,324 @@ module bow_slice_tb;
     end
   endtask
 
+  // Under sparse skips the next skip word is at least 896 words after this one.
+  task automatic wait_skip();
+    int skips;
+    skips = u_far_end.skips_sent;
+    wait (u_far_end.skips_sent != skips);
+  endtask
+
+  // Forwarded words of the set, and the same with one logical wire a word late on the line and DBI undone with
+  // its late byte. A marker word stays as it is, because the wire carries the marker pattern in the word before it.
+  logic [131:0] right_words [];
+  logic [131:0] late_words [];
+
+  task automatic build_late_words(input int logical);
+    int line_of [];
+    logic [151:0] line;
+    int previous;
+    line_of = new[forwarded_count];
+    right_words = new[forwarded_count];
+    late_words = new[forwarded_count];
+    for (int i = 0; i < u_far_end.stim_count; i++) begin
+      if (u_far_end.stim_index[i] >= 0) begin
+        line_of[u_far_end.stim_index[i]] = i;
+      end
+    end
+    for (int k = 0; k < forwarded_count; k++) begin
+      previous = line_of[(k + forwarded_count - 1) % forwarded_count];
+      right_words[k] = forwarded[k];
+      late_words[k] = forwarded[k];
+      if (k % 64 != 0) begin
+        line = u_far_end.stim[line_of[k]];
+        line[8*logical +: 8] = u_far_end.stim[previous][8*logical +: 8];
+        late_words[k][127:0] = restored_word(line);
+      end else if (u_far_end.stim[previous][8*logical +: 8] != 8'hE4) begin
+        fail($sformatf("late wire: wire %0d lacks the marker pattern before forwarded word %0d", logical, k));
+        return;
+      end
+    end
+  endtask
+
+  task automatic use_late_words(input bit late);
+    for (int k = 0; k < forwarded_count; k++) begin
+      forwarded[k] = late ? late_words[k] : right_words[k];
+    end
+    build_frame_table(late ? "late wire" : "wire in place");
+  endtask
+
+  // Follows the case from first_frame, the frame in which the hunts start, for at most 48 frames, until two skip
+  // words have passed and two whole frames have been forwarded since the later of the last skip word and the
+  // last lock. The scoreboard holds the words with the wire a word late, and with moved the words as sent from the
+  // first fall of sts_lock on. It may restart at a marker only after a fall of sts_lock.
+  //
+  // The first lock forwards the wire a word late and lasts up to the first skip word. Each skip word that ends a
+  // lock counts two in LOCK_LOSSES, and every mapped wire loses its wire lock there once and locks again. With
+  // moved, the slice locks again with the wire in place before the second skip word and keeps the lock through
+  // it. Without, each relock comes before the next skip word, with the wire a word late again. Every judged header
+  // of a late lock counts a CRC error, as the header check of the forwarded stream finds, and none a sequence
+  // error.
+  task automatic follow_word_63(input longint first_frame, input bit moved, input logic [18:0] lock_mask,
+                                input string what);
+    int ending;                  // skip words that end a lock
+    longint last_frame;
+    longint run_frame [4];
+    int run_markers [4];         // forwarded markers before each lock
+    int run_frames [4];
+    longint skip_frame [3];
+    int runs;
+    int skips;
+    int skips_seen;
+    int falls_seen;
+    int falls_before;
+    int rises_before;
+    int resyncs_seen;
+    longint frames_at_event;
+    int swap_cycle;
+    logic [18:0] wire_lock;
+    logic [18:0] previous_wire_lock;
+    int wire_falls [19];
+    logic [18:0] wrong_falls;
+    bit placed;
+    bit late;
+    int judged;
+    string locks;
+    logic [31:0] value [2];
+    int crc;
+    int sequence_count;
+
+    ending = moved ? 1 : 2;
+    last_frame = first_frame + 48;
+
+    // header check of the forwarded stream
+    model_on = 1;
+    model_expect_header = 0;
+    model_data_frame = 0;
+    model_chain_valid = 0;
+    model_crc_errors = 0;
+    model_sequence_errors = 0;
+    model_words = 0;
+    model_markers = 0;
+
+    // locks, skip words and WIRE_LOCK in every cycle
+    runs = 0;
+    skips = 0;
+    skips_seen = u_far_end.skips_sent;
+    falls_seen = lock_falls;
+    falls_before = lock_falls;
+    rises_before = lock_rises;
+    resyncs_seen = sb_resyncs;
+    frames_at_event = 0;
+    swap_cycle = -1;
+    for (int w = 0; w < 19; w++) begin
+      wire_falls[w] = 0;
+    end
+    @(negedge clk_core);
+    cfg_rsel = RegWireLock;
+    repeat (2) @(negedge clk_core);
+    previous_wire_lock = sts_rdata[18:0] & lock_mask;
+    for (int cycle = 0; u_far_end.newest_index < 64 * last_frame; cycle++) begin
+      @(negedge clk_core);
+      wire_lock = sts_rdata[18:0] & lock_mask;
+      for (int w = 0; w < 19; w++) begin
+        wire_falls[w] += int'(previous_wire_lock[w] && !wire_lock[w]);
+      end
+      previous_wire_lock = wire_lock;
+      if (u_far_end.skips_sent != skips_seen) begin
+        skips_seen = u_far_end.skips_sent;
+        if (skips < 3) begin
+          skip_frame[skips] = (u_far_end.newest_index + 32) / 64;
+        end
+        skips++;
+        frames_at_event = sb_frames;
+      end
+      if (lock_falls != falls_seen) begin
+        falls_seen = lock_falls;
+        sb_allow_resync();
+        // The last late words leave the elastic buffer within MaxLatency cycles, long before the slice can
+        // lock again.
+        if (moved && lock_falls == falls_before + 1) begin
+          swap_cycle = cycle + MaxLatency;
+        end
+      end
+      if (cycle == swap_cycle) begin
+        use_late_words(0);
+      end
+      if (sb_resyncs != resyncs_seen && sb_state == Track) begin
+        resyncs_seen = sb_resyncs;
+        if (runs < 4) begin
+          run_frame[runs] = sb_run_start / 64;
+          run_markers[runs] = model_markers - 1;
+        end
+        runs++;
+        frames_at_event = sb_frames;
+        sb_strict();
+
+        // two counts for each skip word that ended a lock so far, one of them at the fall of sts_lock
+        if (runs > 1) begin
+          read_register(RegLockLosses, value[0]);
+          cfg_rsel = RegWireLock;
+          repeat (2) @(negedge clk_core);
+          if (int'(16'(value[0][15:0] - base_losses)) != loss_min + runs - 1) begin
+            fail($sformatf("%s: LOCK_LOSSES +%0d at lock %0d, expected %0d", what, 16'(value[0][15:0] - base_losses),
+                           runs, loss_min + runs - 1));
+          end
+        end
+      end
+      if (skips == 2 && runs == ending + 1 && sb_frames >= frames_at_event + 2 && model_words >= 16
+          && model_words < 40) begin
+        break;
+      end
+    end
+    wait_core(8);
+    for (int r = 0; r < 2; r++) begin
+      read_register(4'(RegCrcErrors + r), value[r]);
+    end
+    model_on = 0;
+    crc = int'(16'(value[0][15:0] - base_crc));
+    sequence_count = int'(16'(value[1][15:0] - base_sequence));
+
+    // the failed alignments, the falls being counted at sts_lock
+    loss_min += ending;
+    loss_max += ending;
+
+    if (runs != ending + 1 || skips != 2) begin
+      fail($sformatf("%s: %0d locks and %0d skip words before frame %0d, expected %0d and 2", what, runs, skips,
+                     last_frame, ending + 1));
+      return;
+    end
+    judged = 0;
+    locks = "";
+    for (int r = 0; r < runs; r++) begin
+      late = r == 0 || !moved;
+      run_frames[r] = (r + 1 < runs ? run_markers[r + 1] : model_markers) - run_markers[r];
+      judged += late ? run_frames[r] - 1 : 0;
+      locks = {locks, r == 0 ? string'("") : string'(", "), $sformatf("%0d to %0d %s", run_frame[r],
+               run_frame[r] + run_frames[r] - 1, late ? string'("late") : string'("in place"))};
+    end
+    $display("%s: frames %s, skip words before frames %0d and %0d, CRC_ERRORS +%0d, SEQUENCE_ERRORS +%0d", what,
+             locks, skip_frame[0], skip_frame[1], crc, sequence_count);
+
+    // placement of the locks
+    placed = first_frame < run_frame[0] && run_frame[0] < skip_frame[0] && skip_frame[0] < run_frame[1]
+             && run_frame[1] < skip_frame[1] && (moved || skip_frame[1] < run_frame[2]);
+    if (!placed) begin
+      fail($sformatf("%s: locks from frames %0d, %0d and %0d with skip words before frames %0d and %0d", what,
+                     run_frame[0], run_frame[1], moved ? -1 : run_frame[2], skip_frame[0], skip_frame[1]));
+    end
+    for (int r = 0; r < ending; r++) begin
+      if (run_frames[r] != skip_frame[r] - run_frame[r]) begin
+        fail($sformatf("%s: the lock from frame %0d forwarded %0d frames, expected every frame up to the skip word",
+                       what, run_frame[r], run_frames[r]));
+      end
+    end
+    if (lock_rises - rises_before != ending + 1 || lock_falls - falls_before != ending || !sts_lock) begin
+      fail($sformatf("%s: sts_lock rose %0d times and fell %0d times, lock %0d at the end", what,
+                     lock_rises - rises_before, lock_falls - falls_before, sts_lock));
+    end
+    wrong_falls = '0;
+    for (int w = 0; w < 19; w++) begin
+      wrong_falls[w] = lock_mask[w] && wire_falls[w] != ending;
+    end
+    if (wrong_falls != 0 || wire_lock != lock_mask) begin
+      fail($sformatf("%s: wires %h did not lose their wire lock exactly %0d times, WIRE_LOCK %h at the end", what,
+                     wrong_falls, ending, wire_lock));
+    end
+
+    // counters against the forwarded frames, every frame of the set being a data frame
+    if (model_crc_errors != judged || model_sequence_errors != 0) begin
+      fail($sformatf("%s: the header check of the stream finds %0d CRC and %0d sequence errors, expected %0d and 0",
+                     what, model_crc_errors, model_sequence_errors, judged));
+    end
+    if (crc != judged || sequence_count != 0) begin
+      fail($sformatf("%s: CRC_ERRORS +%0d and SEQUENCE_ERRORS +%0d, expected %0d and 0", what, crc, sequence_count,
+                     judged));
+    end
+  endtask
+
+  // One mapped wire carries the marker pattern in payload word 63 of every frame and 0 in the rest of its
+  // payload, so that no other word holds its hunt. As "Pisgah-BoW interface", section "Alignment and frame lock",
+  // states, the partition takes it for a wire a word early: a hunt that meets word 63 first locks on it, the
+  // alignment moves the wire back a word, and its byte is forwarded a word late. The next skip word ends that
+  // lock, every wire hunts again, and the moved wire, now below the hunt offsets, takes the marker, so the slice
+  // locks with the wire in place and keeps the lock through later skip words. A wire that lags 8 or more bits more
+  // than the rest presents word 63 in the other wires' marker word and locks with them there without the move,
+  // and after each skip word it is a word late again. With on_spare the logical wire is carried on the spare and
+  // its own physical wire is stuck.
+  task automatic marker_in_word_63(input int logical, input bit on_spare, input int lag_word_63, input int lag_rest);
+    int physical;
+    logic [18:0] lock_mask;
+    bit moved;
+    longint first_frame;
+    string what;
+    physical = on_spare ? 18 : logical;
+    lock_mask = on_spare ? AllWires & ~(19'(1) << logical) : AllWires;
+    moved = lag_word_63 < lag_rest + 8;
+    what = $sformatf("marker pattern in word 63 on %s%s",
+                     on_spare ? string'("the spare") : $sformatf("wire %0d", logical),
+                     lag_word_63 == lag_rest ? string'("") : $sformatf(" at lag %0d, the rest at %0d", lag_word_63,
+                                                                       lag_rest));
+
+    // Slice reset alone at word 4 of a frame after a skip word, so that the hunts start after its header. The
+    // window of 48 frames stays inside one pass of the set, so that no sequence jump is judged.
+    do begin
+      wait_skip();
+      first_frame = (u_far_end.newest_index + 32) / 64;
+    end while (first_frame % frame_count > frame_count - 48);
+    rebase_counters();
+    wait (u_far_end.newest_index % 64 == 4);
+    first_frame = u_far_end.newest_index / 64;
+    assert_slice_reset();
+    #(10000);
+
+    // new payload and lags under the reset
+    load_set(set_name);
+    fill_words(logical, 2, 62, 8'h00);
+    fill_words(logical, 63, 63, 8'hE4);
+    update_header_crcs();
+    build_late_words(logical);
+    use_late_words(1);
+    for (int w = 0; w < 19; w++) begin
+      u_far_end.lag[w] = w == physical ? lag_word_63 : lag_rest;
+    end
+    if (on_spare) begin
+      // spare for the stuck wire
+      u_far_end.spare_source = logical;
+      set_fault(logical, FaultStuck0);
+      write_register(RegMap, 32'(logical));
+      write_register(RegControl, MapOverride);
+    end
+    release_resets(0, 1);
+    follow_word_63(first_frame, moved, lock_mask, {what, ", slice reset alone"});
+    check_counters({what, ", slice reset alone"});
+
+    // Core reset alone, with the far end reset as well. The slice side keeps its map and does not train, and the
+    // override is written again. The wire is held at 0 through the training sequence, so that its hunt starts at
+    // word 4 of frame 0, which follows a skip word.
+    wait_mid_frame();
+    #(random_below(800));
+    assert_core_reset();
+    wait_core(2);
+    u_far_end.restart();
+    set_fault(physical, FaultStuck0);
+    use_late_words(1);
+    #(10000);
+    release_resets(1, 0);
+    training_start_ps = core_release_ps;
+    check_restore('0, NoMap, 0, {what, ", core reset alone"});
+    if (on_spare) begin
+      write_and_wait(RegMap, 32'(logical));
+      write_and_wait(RegControl, MapOverride);
+    end
+    wait_slice(200);
+    rebase_counters();
+    wait (u_far_end.lap == 0 && u_far_end.position >= u_far_end.first_marker + 4);
+    set_fault(physical, FaultNone);
+    follow_word_63(0, moved, lock_mask, {what, ", core reset alone"});
+    check_counters({what, ", core reset alone"});
+    expect_register(RegMap, 32'hFFFF_FFFF, on_spare ? 32'(logical) : NoMap, {what, ", core reset alone: MAP"});
+  endtask
+
   task automatic test_resets();
     logic [31:0] value;
     u_far_end.spare_source = 3;
@@ -2250,6 +2988,14 @@ module bow_slice_tb;
     expect_wire_lock(AllWires, "corrupted marker on wire 15");
     check_counters("corrupted marker on wire 15");
 
+    // marker pattern in payload word 63, one word ahead of the marker
+    marker_in_word_63(5, 0, 0, 0);
+    marker_in_word_63(12, 0, 0, 0);
+    marker_in_word_63(17, 0, 0, 0);
+    marker_in_word_63(5, 0, 12, 3);
+    marker_in_word_63(9, 1, 0, 0);
+    clear_faults();
+
     // In test mode the reset synchronizers pass the port straight through, so a write that the first edge after
     // the release samples is taken. Test mode changes only while the core side is in reset, and the far end is
     // silent.
@@ -2336,6 +3082,101 @@ module bow_slice_tb;
       relock(2, 2000, what);
       check_counters(what);
     end
+
+    // Core reset alone of the minimum length ending on each clk_core edge from 10 cycles before to 10 cycles after
+    // a header with an error reaches the pins. Frames 2 mod 8 carry a CRC error and a sequence error in turn, and
+    // frames 4 mod 8 a CRC error that must still be counted. The reset clears the counters, and nothing from before
+    // its end may be counted after it. A header is checked only when the elastic buffer takes it, and the first
+    // data header that the buffer takes after the reset is not, since the frame before it was not taken whole.
+    for (int f = 2; f + 2 < frame_count; f += 8) begin
+      corrupt_header(f, f / 8 % 2 == 0 ? 2 : 1);
+      corrupt_header(f + 2, 2);
+    end
+    build_frame_table("header errors");
+    begin
+      int next_crc;
+      int next_sequence;
+      next_crc = -10;
+      next_sequence = -10;
+      while (next_crc <= 10 || next_sequence <= 10) begin
+        string what;
+        longint frame_index;
+        bit crc_trial;
+        int k;
+        longint header_ps;
+        longint end_ps;
+        longint release_ps;
+        int expected_crc;
+        int expected_sequence;
+        logic [31:0] crc_count;
+        logic [31:0] sequence_count;
+
+        // reset around the header of a frame 2 mod 8
+        wait (u_far_end.newest_index % 512 == 64 + 36);
+        frame_index = u_far_end.newest_index / 64 + 1;
+        header_ps = slc_last_rise_ps + longint'(29.0 * slc_period_ps);
+        crc_trial = frame_index % frame_count / 8 % 2 == 0;
+        if (crc_trial ? next_crc > 10 : next_sequence > 10) begin
+          wait (u_far_end.newest_index % 512 != 64 + 36);
+          continue;
+        end
+        k = crc_trial ? next_crc : next_sequence;
+        if (crc_trial) begin
+          next_crc++;
+        end else begin
+          next_sequence++;
+        end
+        end_ps = header_ps + k * core_period_ps;
+        end_ps = (end_ps - core_period_ps / 2 + core_period_ps - 1) / core_period_ps * core_period_ps
+                 + core_period_ps / 2;
+        what = $sformatf("core reset ending %0d ps after a header with a %s error at the pins", end_ps - header_ps,
+                         crc_trial ? string'("CRC") : string'("sequence"));
+        release_ps = end_ps - 3 * core_period_ps + core_period_ps / 4;
+        if (release_ps - 10200 < now_ps()) begin
+          fail($sformatf("%s: the release would come %0d ps from now", what, release_ps - now_ps()));
+        end
+        #(release_ps - 10000 - 1 - random_below(200) - now_ps());
+        assert_core_reset();
+        header_watch = frame_index;
+        for (int j = 0; j < 4; j++) begin
+          header_taken[j] = 0;
+        end
+        #(release_ps - now_ps());
+        release_resets(1, 0);
+        check_restore('0, NoMap, 0, what);
+        if (core_end_ps != end_ps) begin
+          fail($sformatf("%s: the core reset ended at %0d ps, not at %0d ps", what, core_end_ps, end_ps));
+        end
+
+        // counted once the fourth header has passed the slice pipeline and the event crossing
+        wait (u_far_end.newest_index >= 64 * (frame_index + 3) + 16);
+        read_register(RegCrcErrors, crc_count);
+        read_register(RegSequenceErrors, sequence_count);
+        header_watch = -1;
+
+        // headers checked after the reset
+        expected_crc = 0;
+        expected_sequence = 0;
+        for (int j = 1; j < 4; j++) begin
+          if (!header_taken[j]) begin
+            fail($sformatf("%s: header %0d after the reset was not forwarded", what, j));
+          end
+          if (header_taken[j] && header_taken[j - 1]) begin
+            expected_crc += int'(frame_crc_error[int'((frame_index + j) % frame_count)]);
+            expected_sequence += int'(frame_sequence_error[int'((frame_index + j) % frame_count)]);
+          end
+        end
+        $display("%s: header forwarded %0d, CRC_ERRORS %0d, SEQUENCE_ERRORS %0d", what, header_taken[0],
+                 crc_count, sequence_count);
+        if (crc_count != expected_crc || sequence_count != expected_sequence) begin
+          fail($sformatf("%s: CRC_ERRORS %0d and SEQUENCE_ERRORS %0d, expected %0d and %0d", what, crc_count,
+                         sequence_count, expected_crc, expected_sequence));
+        end
+      end
+    end
+    rebase_counters();
+    relock(2, 2000, "after the header sweep");
+    check_counters("after the header sweep");
   endtask
 
   // MAIN
@@ -2380,11 +3221,14 @@ module bow_slice_tb;
     resync_at_index = -1;
     far_restart_ps = -1;
     sb_ignored = 0;
+    header_watch = -1;
     sb_min_latency = 1000;
     sb_max_latency = 0;
     sb_measure_latency = 0;
     error_pulses = 0;
+    lock_rises = 0;
     lock_falls = 0;
+    model_on = 0;
     previous_lock = 0;
     busy_write_edge = -1;
     busy_edges = 0;
@@ -2423,6 +3267,19 @@ module bow_slice_tb;
     random_state = 32'h9E37_79B9 ^ seed;
     u_far_end.reset_controls(seed);
 
+    // byte-wise CRC against the bit-serial form, on words of its own so that the run's random draws stay as they are
+    build_crc_table();
+    for (int i = 0; i < 16; i++) begin
+      logic [127:0] word;
+      logic [15:0] start;
+      word = {4{32'h9E37_79B9 * 32'(i + 1)}} ^ (128'h1 << (8 * i));
+      start = 16'hFFFF ^ 16'(i * 4097);
+      if (crc16_word(start, word) != crc16_bits(start, word)) begin
+        fail($sformatf("CRC table: %h from %h gives %h, not %h", word, start, crc16_word(start, word),
+                       crc16_bits(start, word)));
+      end
+    end
+
     load_set(set_name);
 
     core_period_ps = longint'(period_ns * 1000.0);
diff --git a/tb/slice_far_end.sv b/tb/slice_far_end.sv
index 004b8c8..545a18a 100644
--- a/tb/slice_far_end.sv
+++ b/tb/slice_far_end.sv
@@ -96,6 +96,12 @@ module slice_far_end (
     return bytes_equal(word, 8'h1B) >= 16;
   endfunction
 
+  // In a frame, the marker is told by its place, because a payload word may carry the marker pattern on most
+  // wires or on all of them.
+  function automatic bit frame_marker(input longint index);
+    return index >= 0 && index % 64 == 0;
+  endfunction
+
   // SETUP
   task automatic reset_controls(input int seed);
     random_state = 32'h1234_5678 ^ seed;
@@ -248,7 +254,7 @@ module slice_far_end (
       end
     end
     word = stim[position];
-    if (is_marker(word) && !skip_inserted && want_skip()) begin
+    if (frame_marker(stim_index[position]) && !skip_inserted && want_skip()) begin
       word = skip_word;
       skip_inserted = 1;
       words_since_skip = 0;
@@ -258,7 +264,7 @@ module slice_far_end (
     if (stim_index[position] >= 0) begin
       index = longint'(lap) * fwd_count + stim_index[position];
     end
-    if (is_marker(word)) begin
+    if (frame_marker(stim_index[position])) begin
       skip_inserted = 0;
       gap_count++;
       markers_sent++;
@@ -296,7 +302,7 @@ module slice_far_end (
     if (spare_source >= 0) begin
       word[8*18 +: 8] = word[8*spare_source +: 8];
     end
-    if (corrupt_marker_wire >= 0 && is_marker(word)) begin
+    if (corrupt_marker_wire >= 0 && frame_marker(index)) begin
       word[8*corrupt_marker_wire] = ~word[8*corrupt_marker_wire];
       corrupt_left--;
       if (corrupt_left <= 0) begin
