diff --git a/model/bow_model.py b/model/bow_model.py
index 07aea11..106eacf 100644
--- a/model/bow_model.py
+++ b/model/bow_model.py
@@ -354,10 +354,11 @@ class WireAligner:
         self.count = 0
         self.hold = False
         self.rehunt = False
+        self.matched = False
 
     @property
     def locked(self):
-        return self.markers >= LOCK_MARKERS
+        return self.markers >= LOCK_MARKERS and not self.rehunt
 
     def byte_at(self, offset):
         return (self.window >> (16 - offset)) & 0xFF
@@ -369,6 +370,7 @@ class WireAligner:
         self.window = ((self.window << 8) | byte) & 0xFFFFFF
         if self.markers == 0:
             return self.hunt()
+        self.matched = False
         if self.count < FRAME_WORDS - 1:
             self.count += 1
             return WORD
@@ -379,24 +381,26 @@ class WireAligner:
             self.markers = min(self.markers + 1, LOCK_MARKERS)
             self.count = 0
             return MARKER
-        # A candidate that misses its marker passes over the next word, and a wire told to hunt again starts after
-        # its own marker, so that a marker pattern that the payload repeats is not taken twice in a row.
-        self.hold = aligned != MARKER_BYTE and not self.locked
+        # The hunt resumes at the second word after the marker position. At offsets 8 to 15 that means holding
+        # off the next word, and below 8 the window is already a word ahead.
+        self.hold = self.offset >= 8
         self.rehunt = False
         self.markers = 0
         return LOST
 
     def hunt(self):
-        if self.hold:
-            self.hold = False
+        # A match in the word after one that the hunt saw the pattern in is passed over, so that a hunt that
+        # starts between a marker and its header does not take a pattern in a free header byte.
+        match = next((offset for offset in range(8, 16) if self.byte_at(offset) == MARKER_BYTE), None)
+        passed = self.hold or self.matched
+        self.hold = False
+        self.matched = match is not None
+        if passed or match is None:
             return HUNT
-        for offset in range(8, 16):
-            if self.byte_at(offset) == MARKER_BYTE:
-                self.offset = offset
-                self.markers = 1
-                self.count = 0
-                return MARKER
-        return HUNT
+        self.offset = match
+        self.markers = 1
+        self.count = 0
+        return MARKER
 
     def delay(self):
         self.offset -= 8
@@ -420,6 +424,7 @@ class Partition:
         self.sequence_errors = 0
         self.lock_losses = 0
         self.forwarded = []
+        self.repeat = False
 
     def receive(self, line):
         self.failed, trained_map, self.training_failed = train(line, self.training_words)
@@ -445,10 +450,31 @@ class Partition:
             self.lose_lock()
             return
         kind = kinds.pop()
-        if kind == MARKER:
+        if self.repeat:
+            self.repeat = False
+        elif kind == MARKER:
             self.start_frame(index)
         elif kind == WORD:
             self.take_word(index, [self.aligners[wire].aligned() for wire in mapped])
+        unmapped = next(wire for wire in range(WIRE_COUNT) if wire not in mapped)
+        if events[unmapped] == MARKER and self.aligners[unmapped].markers > 1:
+            self.place_unmapped(self.aligners[unmapped], [self.aligners[wire] for wire in mapped])
+
+    def place_unmapped(self, aligner, mapped):
+        # The unmapped wire presents its marker now. It is moved into the slice's word, or the mapped wires move
+        # back a word to it, so that a map change finds it there. The words that the moved wires present again
+        # are not forwarded.
+        count = mapped[0].count
+        if count == 0:
+            return
+        if count == FRAME_WORDS - 1 and aligner.offset >= 8:
+            aligner.delay()
+        elif count == 1 and all(wire.offset >= 8 for wire in mapped):
+            for wire in mapped:
+                wire.delay()
+            self.repeat = True
+        else:
+            aligner.rehunt = True
 
     def seek_lock(self, mapped):
         aligners = [self.aligners[wire] for wire in mapped]
diff --git a/model/test_bow_model.py b/model/test_bow_model.py
index cf9f63c..5e7b03b 100644
--- a/model/test_bow_model.py
+++ b/model/test_bow_model.py
@@ -200,11 +200,12 @@ def test_lane_slot_check_fails_when_one_lane_decides_alone():
 
 
 # SKIP WORD ERROR ON ONE SLICE
+# The slice with the bad skip word passes over the marker after it, so 26 frames leave six aligned ones.
 def skip_error_slices():
     fars = [model.FarEnd(40 + slice_index) for slice_index in range(model.PARTITION_COUNT)]
     for far in fars:
         far.send_training(model.TRAINING_CYCLES + 64)
-        for frame in range(24):
+        for frame in range(26):
             far.send_data_frame()
             far.send_skip()
     bad_skip = fars[2].frames[12].start - 1
diff --git a/rtl/slice/bow_slice.sv b/rtl/slice/bow_slice.sv
index 0ce248a..7b75217 100644
--- a/rtl/slice/bow_slice.sv
+++ b/rtl/slice/bow_slice.sv
@@ -46,6 +46,9 @@ module bow_slice #(
   logic [WIRES-1:0] firm;
   logic         accept;
   logic         accept_firm;
+  logic         move;
+  logic         spare_slip;
+  logic         spare_rehunt;
   logic [WIRES-1:0] prbs_failed;
   logic [WIRES-1:0] prbs_live_error;
   logic [WIRES-1:0] used;
@@ -123,6 +126,10 @@ module bow_slice #(
       .hunt        (hunt),
       .rehunt      (rehunt[w]),
       .slip        (slip[w]),
+      .mapped      (used[w]),
+      .move        (move),
+      .spare_slip  (spare_slip),
+      .spare_rehunt (spare_rehunt),
       .accept      (accept),
       .accept_firm (accept_firm),
       .wire_byte   (slice_word[8*w +: 8]),
@@ -183,7 +190,10 @@ module bow_slice #(
     .slip         (slip),
     .lock_loss    (lock_loss),
     .accept       (accept),
-    .accept_firm  (accept_firm)
+    .accept_firm  (accept_firm),
+    .move         (move),
+    .spare_slip   (spare_slip),
+    .spare_rehunt (spare_rehunt)
   );
 
   frame_crc u_crc (
diff --git a/rtl/slice/frame_sync.sv b/rtl/slice/frame_sync.sv
index 7e57d55..f39457f 100644
--- a/rtl/slice/frame_sync.sv
+++ b/rtl/slice/frame_sync.sv
@@ -19,7 +19,10 @@ module frame_sync (
   output logic [18:0] slip,
   output logic        lock_loss,
   output logic        accept,         // most mapped wires saw the marker pattern around the word four back
-  output logic        accept_firm     // nearly every mapped wire saw it
+  output logic        accept_firm,    // nearly every mapped wire saw it
+  output logic        move,           // the mapped wires move back a word to the unmapped wire's marker
+  output logic        spare_slip,     // the unmapped wire moves back a word
+  output logic        spare_rehunt    // the unmapped wire hunts again after its own next marker
 );
 
   localparam int MAJORITY = 10;    // of the 18 mapped wires
@@ -42,6 +45,12 @@ module frame_sync (
   logic        pair_firm;
   logic        pair_firm_previous;
   logic [18:0] doubtful;       // mapped wires on a candidate that not nearly every wire saw
+  logic        spare_marker;   // the unmapped wire presents its marker
+  logic        spare_high;
+  logic        spare_doubtful;  // the unmapped wire is on a candidate that not nearly every wire saw
+  logic        spare_marker_previous;
+  logic        mapped_high;
+  logic [1:0]  repeat_delay;   // bit 1: the moved wires show their last word again
 
   // WORD CLASSIFICATION
   assign all_locked = &(locked | ~used);
@@ -77,6 +86,37 @@ module frame_sync (
     accept_firm <= pair_firm || pair_firm_previous;
   end
 
+  // UNMAPPED WIRE
+  // Exactly one physical wire is unmapped, and a map change must find it in the slice's word. In frame lock a
+  // marker of it one word early moves it back a word. One a word late moves the mapped wires back a word
+  // instead, because its own window cannot reach an earlier word. A marker anywhere else, or a move that an
+  // offset below 8 forbids, sends it to hunt again, and so does a failed alignment that sends on the mapped
+  // wires whose candidate is doubtful when its own is too. The decisions go to the aligners as registers of
+  // their own, so that the paths from the vote into slip and rehunt stay as they are.
+  assign spare_marker = |(marker & ~used);
+  assign spare_high = |(offset_high & ~used);
+  assign spare_doubtful = |(~firm & ~used);
+  assign mapped_high = &(offset_high | ~used);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      spare_marker_previous <= 1'b0;
+      move <= 1'b0;
+      spare_slip <= 1'b0;
+      spare_rehunt <= 1'b0;
+      repeat_delay <= '0;
+    end else begin
+      spare_marker_previous <= spare_marker;
+      move <= frame_lock && write_marker && spare_marker && mapped_high;
+      spare_slip <= (frame_lock || all_locked) && spare_marker_previous && marker_word && spare_high;
+      spare_rehunt <= frame_lock && (write_marker && spare_marker && !mapped_high
+                                     || spare_marker_previous && !write_marker && !move && !spare_rehunt
+                                        && !(marker_word && spare_high))
+                      || |rehunt && spare_doubtful;
+      repeat_delay <= {repeat_delay[0], move};
+    end
+  end
+
   // A payload word with the marker pattern on most wires can hold some wires on a false candidate. A failed
   // alignment then sends only those wires on to their next candidate, and the wires on a firm one stay.
   assign doubtful = used & ~firm;
@@ -108,7 +148,7 @@ module frame_sync (
           frame_lock <= 1'b0;
           lock_loss <= 1'b1;
         end else begin
-          write <= !all_skip;
+          write <= !all_skip && !repeat_delay[1];
         end
       end else if (late) begin
         // The earlier wires move back one word only when the rest present the marker now.
diff --git a/rtl/slice/wire_align.sv b/rtl/slice/wire_align.sv
index 28ff402..8deb446 100644
--- a/rtl/slice/wire_align.sv
+++ b/rtl/slice/wire_align.sv
@@ -6,6 +6,10 @@ module wire_align (
   input  logic        hunt,         // every wire hunts again
   input  logic        rehunt,       // hunt again after the next own marker
   input  logic        slip,         // move from offset o to o - 8
+  input  logic        mapped,       // the wire carries a logical wire
+  input  logic        move,         // every mapped wire moves from o to o - 8
+  input  logic        spare_slip,   // the unmapped wire moves from o to o - 8
+  input  logic        spare_rehunt, // the unmapped wire hunts again after its next marker
   input  logic        accept,       // most wires saw the marker pattern around the word four back
   input  logic        accept_firm,  // nearly every wire saw it
   input  logic [7:0]  wire_byte,    // this wire's byte in the input register
@@ -40,10 +44,11 @@ module wire_align (
   logic        confirmed;  // two markers seen at the candidate offset
   logic        slip_hold;
   logic        take;
-  logic        lose;
-  logic        hold_off;   // the word after a candidate missed its marker
+  logic        hold_off;   // the hunt passes over this word
   logic        rehunt_pending;
   logic        deferred;   // hunt again at the next own marker
+  logic        slip_now;
+  logic        rehunt_now;
 
   // WINDOW
   always_ff @(posedge clk) begin
@@ -92,11 +97,13 @@ module wire_align (
 
   // OFFSET
   assign take = hunting && |hunt_match && !hold_off;
+  assign slip_now = slip || (mapped ? move : spare_slip);
+  assign rehunt_now = rehunt || (!mapped && spare_rehunt);
 
   always_ff @(posedge clk) begin
     if (take) begin
       offset <= {1'b1, hunt_offset};
-    end else if (slip) begin
+    end else if (slip_now) begin
       offset[3] <= 1'b0;
     end
   end
@@ -105,7 +112,6 @@ module wire_align (
 
   // LOCK STATE
   assign frame_end = &count;
-  assign lose = !hunting && frame_end && !good_marker && !skip_here;
   assign deferred = rehunt_pending || rehunt;
 
   always_ff @(posedge clk) begin
@@ -117,22 +123,30 @@ module wire_align (
       slip_hold <= 1'b0;
       marker <= 1'b0;
       skip <= 1'b0;
-      hold_off <= 1'b0;
+      hold_off <= |hunt_match;
       rehunt_pending <= 1'b0;
     end else begin
-      slip_hold <= slip;
+      slip_hold <= slip_now;
       marker <= !hunting && !slip_hold && frame_end && good_marker && !deferred;
       skip <= !hunting && !slip_hold && frame_end && skip_here;
-      hold_off <= !slip_hold && lose && !locked;
 
-      if (rehunt) begin
+      // A match right after one that the hunt saw is passed over, so that a hunt that starts between a marker
+      // and its header never takes a pattern in a free header byte. The aligner hunts through its reset too.
+      hold_off <= hunting && |hunt_match;
+
+      // A wire told to hunt again shows no lock from then on, and hunts after its own next marker. The order
+      // for the unmapped wire reaches only rehunt_pending and the lock, which is enough because that wire's
+      // next marker is a frame away.
+      if (rehunt_now) begin
         rehunt_pending <= !hunting;
+        locked <= 1'b0;
       end
 
       // A slip shows the last word again for one cycle, so that word is not counted.
-      // A candidate that misses its marker does not take the next word as a candidate, and a wire told to
-      // hunt again does so only after its own next marker. Either way a marker pattern that the payload
-      // repeats in every frame is passed over, and the hunt moves on to the next one in the frame.
+      // A wire that drops its candidate or lock, or is told to hunt again, resumes the hunt at the second word
+      // after its marker position. At offsets 8 to 15 it holds off the word in between, and below 8 its window
+      // is already a word ahead. A payload word that it held is then never taken again at once, and the header
+      // after a lost marker is passed over.
       if (!slip_hold) begin
         if (hunting) begin
           if (take) begin
@@ -150,6 +164,7 @@ module wire_align (
           confirmed <= 1'b0;
           locked <= 1'b0;
           rehunt_pending <= 1'b0;
+          hold_off <= offset[3];
         end
       end
     end
@@ -161,6 +176,6 @@ module wire_align (
   end
 
   // ASSERTIONS
-  slip_needs_high_offset : assert property (@(posedge clk) disable iff (!rst_n) !slip || (offset[3] && locked));
+  slip_needs_high_offset : assert property (@(posedge clk) disable iff (!rst_n) !slip_now || (offset[3] && !hunting));
 
 endmodule
diff --git a/tb/bow_slice_tb.sv b/tb/bow_slice_tb.sv
index 4f61469..17a955d 100644
--- a/tb/bow_slice_tb.sv
+++ b/tb/bow_slice_tb.sv
@@ -2097,6 +2097,7 @@ module bow_slice_tb;
   localparam int FromWord40 = 40;
   localparam int FromOtherWords = -1;
   localparam int NoFrames = -2;
+  localparam int FromWord40ThenMarker = -3;
 
   // Payload with the marker pattern: payload word 40 on logical wires 0 to wires - 1 in every frame, or with wires
   // at 0 every payload word on every wire. A slice reset alone is asserted at reset_word of the frame after a
@@ -2217,6 +2218,8 @@ module bow_slice_tb;
                      $sformatf("%0d, %0d, %0d and %0d", attempts, rises, falls, locked)));
     end
     if (frames_from == NoFrames ? model_markers != 0
+        : frames_from == FromWord40ThenMarker ? model_set_frames == 0 || model_word41_frames == 0
+          || model_set_frames + model_word41_frames != model_markers
         : model_markers == 0 || model_set_frames != (frames_from == FromMarker ? model_markers : 0)
           || model_word41_frames != (frames_from == FromWord40 ? model_markers : 0)) begin
       fail($sformatf("%s: of %0d frames forwarded, %0d start at the marker and %0d at word 40", what, model_markers,
@@ -2312,28 +2315,28 @@ module bow_slice_tb;
       end
 
       // Sparse skips, every mapped wire: a hunt that starts after word 40 locks on the marker. One that starts
-      // before it locks on word 40 and forwards frames from there. Each skip then loses the lock at word 39, and
-      // every wire takes word 40 again at once, so the lock comes back on it two frames later.
+      // before it locks on word 40 and forwards frames from there. The next skip loses that lock at word 39, every
+      // wire resumes its hunt at word 41, and the slice locks on the marker.
       what = "marker pattern in word 40 on 18 wires, sparse skips, hunt after word 40";
       marker_fill(18, SkipSparse, 32, 1500, mask, 1, 1, 1, 1, FromMarker, what);
       restore_payload({what, ": restored"});
       what = "marker pattern in word 40 on 18 wires, sparse skips, hunt before word 40";
-      marker_fill(18, SkipSparse, 4, 2200, mask, 3, 3, 3, 1, FromWord40, what);
+      marker_fill(18, SkipSparse, 4, 2200, mask, 2, 2, 2, 1, FromWord40ThenMarker, what);
       restore_payload({what, ": restored"});
 
-      // Marker pattern in every payload word. The wires lock on the first payload word after the hunt starts.
-      // Each skip counted inside such a frame moves the lock one word earlier, and at the header it is lost. With a
-      // skip in every gap a candidate then always misses at the header before it locks, so the slice never locks
-      // again, and a hunt that starts at word 2 never locks at all. With sparse skips the lock moves one word at
-      // each skip, and from word 2 it is lost at the next skip and taken again on word 2.
+      // Marker pattern in every payload word. A hunt passes over a match that follows one, so it takes the marker
+      // after a skip word, or payload word 2 after the header. With a skip in every gap a candidate on word 2
+      // misses at the header, and the slice locks on the marker after the next skip, whether the hunt starts in
+      // mid-frame or at word 2. With sparse skips the wires lock on word 2, each skip counted inside such a frame
+      // moves the lock one word earlier, at the header it is lost, and the hunt takes word 2 again.
       what = "marker pattern in every payload word, skips in every gap, hunt in mid-frame";
-      marker_fill(0, SkipEveryGap, 4, 3000, mask, 1, 1, 2, 0, FromOtherWords, what);
+      marker_fill(0, SkipEveryGap, 4, 3000, mask, 1, 1, 1, 1, FromMarker, what);
       restore_payload({what, ": restored"});
       what = "marker pattern in every payload word, skips in every gap, hunt at word 2";
-      marker_fill(0, SkipEveryGap, 48, 1500, mask, 0, 0, 1, 0, NoFrames, what);
+      marker_fill(0, SkipEveryGap, 48, 1500, mask, 1, 1, 1, 1, FromMarker, what);
       restore_payload({what, ": restored"});
       what = "marker pattern in every payload word, sparse skips, hunt in mid-frame";
-      marker_fill(0, SkipSparse, 4, 1500, mask, 1, 1, 1, 1, FromOtherWords, what);
+      marker_fill(0, SkipSparse, 4, 1500, mask, 2, 2, 2, 1, FromOtherWords, what);
       restore_payload({what, ": restored"});
       what = "marker pattern in every payload word, sparse skips, hunt at word 2";
       marker_fill(0, SkipSparse, 48, 2200, mask, 3, 3, 3, 1, FromOtherWords, what);
@@ -2962,10 +2965,10 @@ module bow_slice_tb;
     end
     u_far_end.skip_mode = SkipEveryGap;
 
-    // A wire that loses its lock at a corrupted marker hunts at once and takes the next marker as its candidate.
-    // Wire 15 carries a constant payload, so no false candidate delays it, and the next skip word is 14 frames
-    // away, so forwarding must restart within five frames of the request: one to reach the corrupted marker,
-    // three markers and one of margin.
+    // A wire that loses its lock at a corrupted marker resumes its hunt two words later and takes the next marker
+    // as its candidate. Wire 15 carries a constant payload, so no false candidate delays it, and the next skip word
+    // is 14 frames away, so forwarding must restart within five frames of the request: one to reach the corrupted
+    // marker, three markers and one of margin.
     wait_mid_frame();
     assert_slice_reset();
     #(10000);
