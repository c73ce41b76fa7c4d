diff -ruN a/rtl/slice/bow_slice.sv b/rtl/slice/bow_slice.sv
--- a/rtl/slice/bow_slice.sv	2026-12-27 21:48:33.794727515 +0000
+++ b/rtl/slice/bow_slice.sv	2026-12-27 21:48:51.521929845 +0000
@@ -49,6 +49,7 @@
   logic         move;
   logic         spare_slip;
   logic         spare_rehunt;
+  logic         placing;
   logic [WIRES-1:0] prbs_failed;
   logic [WIRES-1:0] prbs_live_error;
   logic [WIRES-1:0] used;
@@ -193,7 +194,8 @@
     .accept_firm  (accept_firm),
     .move         (move),
     .spare_slip   (spare_slip),
-    .spare_rehunt (spare_rehunt)
+    .spare_rehunt (spare_rehunt),
+    .placing      (placing)
   );
 
   frame_crc u_crc (
@@ -270,6 +272,7 @@
     .wire_lock       (wire_lock),
     .prbs_failed     (prbs_failed),
     .prbs_live_error (prbs_live_error),
+    .placing         (placing),
     .crc_error       (crc_error),
     .sequence_error  (sequence_error),
     .lock_loss       (lock_loss),
diff -ruN a/rtl/slice/config_receive.sv b/rtl/slice/config_receive.sv
--- a/rtl/slice/config_receive.sv	2026-12-27 21:48:33.794229043 +0000
+++ b/rtl/slice/config_receive.sv	2026-12-27 21:49:12.428849687 +0000
@@ -8,6 +8,7 @@
   input  logic [27:0] bundle,           // clk_core, held while the request is open
   input  logic [18:0] prbs_failed,
   input  logic [18:0] prbs_live_error,
+  input  logic        placing,          // the map in use must stay for this cycle
   output logic        acknowledge,
   output logic        result_toggle,    // a training result, or the held one after a core reset
   output logic [18:0] result_failed,
@@ -31,6 +32,7 @@
   logic [18:0] held_failed;      // last training result, kept through a core reset
   logic [2:0]  stop_history;
   logic        answer;
+  logic [4:0]  map_taken;        // latest map of the transfer
 
   // HANDSHAKE
   sync_2ff #(
@@ -60,15 +62,13 @@
   // BUNDLE
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      map <= 5'd31;
+      map_taken <= 5'd31;
       prbs_live <= 1'b0;
       configured <= 1'b0;
       prbs_restart <= 1'b0;
       clear_command <= 1'b0;
-      map_change <= 1'b0;
     end else if (take) begin
-      map <= bundle[4:0];
-      map_change <= bundle[4:0] != map;
+      map_taken <= bundle[4:0];
       prbs_live <= bundle[5];
       configured <= 1'b1;
       prbs_restart <= bundle[6];
@@ -76,7 +76,20 @@
     end else begin
       prbs_restart <= 1'b0;
       clear_command <= 1'b0;
+    end
+  end
+
+  // MAP IN USE
+  // A map taken while the slice places the unmapped wire waits until the placement has settled.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      map <= 5'd31;
       map_change <= 1'b0;
+    end else begin
+      map_change <= !placing && map_taken != map;
+      if (!placing) begin
+        map <= map_taken;
+      end
     end
   end
 
diff -ruN a/rtl/slice/frame_sync.sv b/rtl/slice/frame_sync.sv
--- a/rtl/slice/frame_sync.sv	2026-12-27 21:48:33.794844289 +0000
+++ b/rtl/slice/frame_sync.sv	2026-12-27 23:29:56.320921208 +0000
@@ -22,7 +22,8 @@
   output logic        accept_firm,    // nearly every mapped wire saw it
   output logic        move,           // the mapped wires move back a word to the unmapped wire's marker
   output logic        spare_slip,     // the unmapped wire moves back a word
-  output logic        spare_rehunt    // the unmapped wire hunts again after its own next marker
+  output logic        spare_rehunt,   // the unmapped wire hunts again after its own next marker
+  output logic        placing         // a placement is decided or under way, so the map in use must stay
 );
 
   localparam int MAJORITY = 10;    // of the 18 mapped wires
@@ -51,6 +52,11 @@
   logic        spare_marker_previous;
   logic        mapped_high;
   logic [1:0]  repeat_delay;   // bit 1: the moved wires show their last word again
+  logic        lock_next;
+  logic        late_next;
+  logic        move_next;
+  logic        spare_slip_next;
+  logic        spare_rehunt_next;
 
   // WORD CLASSIFICATION
   assign all_locked = &(locked | ~used);
@@ -107,16 +113,31 @@
       repeat_delay <= '0;
     end else begin
       spare_marker_previous <= spare_marker;
-      move <= frame_lock && write_marker && spare_marker && mapped_high;
-      spare_slip <= (frame_lock || all_locked) && spare_marker_previous && marker_word && spare_high;
-      spare_rehunt <= frame_lock && (write_marker && spare_marker && !mapped_high
-                                     || spare_marker_previous && !write_marker && !move && !spare_rehunt
-                                        && !(marker_word && spare_high))
-                      || |rehunt && spare_doubtful;
+      move <= move_next;
+      spare_slip <= spare_slip_next;
+      spare_rehunt <= spare_rehunt_next;
       repeat_delay <= {repeat_delay[0], move};
     end
   end
 
+  assign move_next = frame_lock && write_marker && spare_marker && mapped_high;
+  assign spare_slip_next = (frame_lock || all_locked) && spare_marker_previous && marker_word && spare_high;
+  assign spare_rehunt_next = frame_lock && (write_marker && spare_marker && !mapped_high
+                                            || spare_marker_previous && !write_marker && !move && !spare_rehunt
+                                               && !(marker_word && spare_high))
+                             || |rehunt && spare_doubtful;
+
+  // MAP HOLD
+  // Each decision reads the markers of one or two cycles with the map of those cycles, reaches the wires in the
+  // next cycle and reaches the aligned bytes two cycles after that. A map change in between would send it to the
+  // wrong wires, or map the unmapped wire while it is still a word off the slice, so the map in use waits from
+  // the unmapped wire's marker, and from an alignment's first marker word, until the decision has settled. The
+  // configuration transfer itself does not wait.
+  assign lock_next = !frame_lock && !late && all_locked && marker_word;
+  assign late_next = !frame_lock && !late && !(all_locked && marker_word) && locked_marker && !(|rehunt);
+  assign placing = spare_marker || lock_next || late_next || late || move_next || move || spare_slip_next
+                   || spare_slip || spare_rehunt_next;
+
   // A payload word with the marker pattern on most wires can hold some wires on a false candidate. A failed
   // alignment then sends only those wires on to their next candidate, and the wires on a firm one stay.
   assign doubtful = used & ~firm;
diff -ruN a/rtl/slice/slice_config.sv b/rtl/slice/slice_config.sv
--- a/rtl/slice/slice_config.sv	2026-12-27 21:48:33.794175473 +0000
+++ b/rtl/slice/slice_config.sv	2026-12-27 21:48:51.521688035 +0000
@@ -21,6 +21,7 @@
   input  logic [18:0] wire_lock,
   input  logic [18:0] prbs_failed,
   input  logic [18:0] prbs_live_error,
+  input  logic        placing,
   input  logic        crc_error,         // clk_slc events
   input  logic        sequence_error,
   input  logic        lock_loss,
@@ -264,6 +265,7 @@
     .bundle          (bundle),
     .prbs_failed     (prbs_failed),
     .prbs_live_error (prbs_live_error),
+    .placing         (placing),
     .acknowledge     (acknowledge),
     .result_toggle   (result_toggle),
     .result_failed   (result_failed),
diff -ruN a/tb/bow_slice_tb.sv b/tb/bow_slice_tb.sv
--- a/tb/bow_slice_tb.sv	2026-12-27 21:48:33.799021746 +0000
+++ b/tb/bow_slice_tb.sv	2026-12-27 23:30:05.622333663 +0000
@@ -137,12 +137,14 @@
   bit failed;
   int failures;
   bit keep_going;
+  string fail_context;   // the trial under way, named in front of each failure
 
   function automatic void fail(input string reason);
     failed = 1;
     failures++;
     if (failures <= 10) begin
-      $display("BENCH FAIL %s (at %0d ps, test %s)", reason, now_ps(), test_name);
+      $display("BENCH FAIL %s%s (at %0d ps, test %s)", fail_context == "" ? "" : {fail_context, ": "}, reason,
+               now_ps(), test_name);
     end
     if (!keep_going || failures == 10) begin
       $finish;
@@ -3326,6 +3328,9 @@
       default:        fail({"unknown test ", test_name});
     endcase
     test_alignment();
+    if (test_name == "lags") begin
+      test_map_lock();
+    end
 
     if (sb_words == 0) begin
       fail("no word was forwarded");
diff -ruN a/tb/slice_align_cases.svh b/tb/slice_align_cases.svh
--- a/tb/slice_align_cases.svh	2026-12-27 21:48:33.797890693 +0000
+++ b/tb/slice_align_cases.svh	2026-12-27 23:29:58.999027697 +0000
@@ -656,3 +656,247 @@
       end
     end
   endtask
+
+  // MAP CHANGE AT FRAME LOCK
+  // Form A has the data and DBI wires at 0 to 6 bits and the spare at 12 copying wire 1, so the spare presents its
+  // marker a word after the slice and frame lock moves the mapped wires back a word. Form B has them at 8 to 15 and
+  // the spare at 5 copying wire 10, a word before, so frame lock moves the spare back. Each trial releases a slice
+  // reset at word 15 of frame f with the marker pattern in payload word 56 of that frame alone, on the 17 mapped
+  // wires that the spare does not copy. Those wires take it, miss it a frame later and lock on the marker of f + 4,
+  // and the copied wire and the spare lock on that of f + 3, so WIRE_LOCK shows the spare locked before frame lock.
+  // MAP is written under the reset while map_override is 0, and CONTROL = 1 once in each trial, at one of
+  // LockPoints consecutive clk_slc cycles around the one in which the marker of f + 4 reaches the pins.
+  //
+  // A new map that reaches the slice before that marker makes it align on the next one, and a later one must find
+  // the unmapped wire placed. Either way sts_lock must rise once and stay, LOCK_LOSSES must count the reset alone,
+  // and every forwarded word must be right, also once the replaced wire is stuck at 0. The sweep must reach both
+  // sides of the marker, with at least LockBefore writes that lock a frame late and LockAfter that lock on it. Where
+  // the cycle probe is bound, the bundle must also have been taken in every cycle from c - 2 to c + 4 of each form,
+  // c being the cycle in which the lock marker reaches frame sync.
+  localparam int LockForms = 2;
+  localparam int LockLags [LockForms][19] = '{'{2, 2, 2, 6, 3, 4, 6, 3, 3, 5, 1, 5, 0, 5, 3, 5, 2, 0, 12},
+                                             '{11, 12, 10, 13, 8, 8, 8, 9, 12, 14, 10, 11, 15, 13, 11, 10, 11, 12, 5}};
+  localparam int LockWire [LockForms] = '{1, 10};
+  localparam int LockPoints = 24;
+  localparam int LockFirstWrite = -12;    // clk_slc edges from the one that samples the lock marker at the pins
+  localparam int LockReleaseWord = 15;
+  localparam int LockPatternWord = 56;
+  localparam int LockLastFrame = 80;      // trials keep clear of the set's sequence jump at its end
+  localparam int LockBefore = 3;          // writes that must land before the lock marker, and after it
+  localparam int LockAfter = 6;
+  localparam int LockEarliest = -2;       // take cycles from the lock marker's cycle that the probe must see
+  localparam int LockLatest = 4;
+
+  string  lock_what;
+  bit     lock_trial = 0;           // from the release to the end of the checks
+  bit     lock_written;             // CONTROL = 1 is on the cfg_ port or past it
+  int     lock_later [LockForms];   // writes whose lock came a frame late
+  int     lock_on_marker [LockForms];
+  bit     lock_taken [LockForms][LockLatest - LockEarliest + 1];
+
+  // Cycles of clk_slc from the release. The bench reads only the ports, so a probe that builds outside sign-off
+  // bind into it fills these in.
+  bit     probe_bound = 0;
+  int     probe_marker_cycle;       // first locked marker of wire 0, which locks with the slice (c)
+  int     probe_take_cycle;         // the bundle of CONTROL = 1 taken
+  int     probe_map_cycle;          // first cycle with the new map in use
+  int     probe_lock_cycle;         // first cycle in frame lock
+
+  function automatic string lock_cycle_text(input int cycle);
+    if (cycle < 0 || probe_marker_cycle < 0) begin
+      return "unseen";
+    end
+    return $sformatf("c%s%0d", cycle >= probe_marker_cycle ? "+" : "-",
+                     cycle >= probe_marker_cycle ? cycle - probe_marker_cycle : probe_marker_cycle - cycle);
+  endfunction
+
+  // The take cycle joins the name of the trial as soon as the probe has it.
+  always @(negedge clk_core) begin
+    if (lock_trial && probe_bound && fail_context == lock_what && probe_take_cycle >= 0 && probe_marker_cycle >= 0)
+    begin
+      fail_context = {lock_what, ", bundle taken in ", lock_cycle_text(probe_take_cycle)};
+    end
+  end
+
+  task automatic lock_trial_run(input int form, input int write);
+    longint release_frame;
+    longint marker_frame;
+    longint restart_frame;
+    logic [151:0] saved;
+    int line;
+    int rises;
+    int falls;
+    int offset;
+    lock_what = $sformatf("map change at frame lock, form %s, CONTROL written %s the lock marker at the pins",
+                          form == 0 ? "A" : "B", write == 0 ? string'("as")
+                          : $sformatf("%0d word%s %s", write < 0 ? -write : write, write == 1 || write == -1
+                                      ? string'("") : string'("s"), write < 0 ? string'("before") : string'("after")));
+
+    // counters in mid-frame, and a frame for the release that keeps the trial inside one pass of the set
+    wait_mid_frame();
+    rebase_counters();
+    release_frame = u_far_end.newest_index / 64 + 1;
+    if (release_frame % frame_count > LockLastFrame) begin
+      release_frame += frame_count + 1 - release_frame % frame_count;
+    end
+    marker_frame = release_frame + 4;
+
+    // slice reset over words 3 to 15, with the map, lags and pattern set under it
+    wait (u_far_end.newest_index >= 64 * release_frame + 3);
+    assert_slice_reset();
+    write_register(RegControl, 32'h0);
+    write_register(RegMap, 32'(LockWire[form]));
+    clear_faults();
+    for (int w = 0; w < 19; w++) begin
+      u_far_end.lag[w] = LockLags[form][w];
+    end
+    u_far_end.spare_source = LockWire[form];
+    line = align_line_of[int'(64 * (release_frame % frame_count) + LockPatternWord)];
+    saved = u_far_end.stim[line];
+    for (int w = 0; w < 18; w++) begin
+      if (w != LockWire[form]) begin
+        u_far_end.stim[line][8*w +: 8] = 8'hE4;
+      end
+    end
+    wait (u_far_end.newest_index >= 64 * release_frame + LockReleaseWord);
+    release_resets(0, 1);
+    if (sts_lock) begin
+      fail({lock_what, ": sts_lock still high at the release"});
+    end
+
+    // judged strictly from the restart, also after a failed trial under +keep_going
+    sb_strict();
+    sb_allow_resync();
+    rises = lock_rises;
+    falls = lock_falls;
+    probe_marker_cycle = -1;
+    probe_take_cycle = -1;
+    probe_map_cycle = -1;
+    probe_lock_cycle = -1;
+    lock_written = 0;
+    lock_trial = 1;
+    fail_context = lock_what;
+    wait (u_far_end.newest_index >= 64 * release_frame + LockPatternWord + 4);
+    u_far_end.stim[line] = saved;
+
+    // CONTROL = 1 at the sweep point. The write is driven at a clk_slc edge, so that the cfg_ port samples it
+    // before the next one whatever the phase between the clocks, and each point is one clk_slc cycle. It moves a
+    // picosecond on only when a clk_core edge falls in the same step. The skip word before the marker makes the
+    // 21st edge after word 44 the marker's.
+    wait (u_far_end.newest_index >= 64 * marker_frame - 20);
+    repeat (21 + write) @(posedge clk_slc);
+    if ((now_ps() - core_period_ps / 2) % core_period_ps == 0) begin
+      #(1);
+    end
+    cfg_valid = 1'b1;
+    cfg_addr = RegControl;
+    cfg_wdata = MapOverride;
+    lock_written = 1;
+    @(posedge clk_core);
+    @(negedge clk_core);
+    cfg_valid = 1'b0;
+    wait_busy_clear("CONTROL = 1");
+
+    // restart on the lock marker or the one after, then clean frames, also with the replaced wire stuck
+    while (!(sb_resyncs != sb_disturbed_at && sb_state == Track) && u_far_end.newest_index < 64 * (marker_frame + 8))
+    begin
+      @(posedge clk_core);
+    end
+    if (sb_resyncs == sb_disturbed_at || sb_state != Track) begin
+      fail($sformatf("no frame lock by the marker of f + 12 (frame %0d)", marker_frame + 8));
+      lock_trial = 0;
+      fail_context = "";
+      return;
+    end
+    restart_frame = sb_run_start / 64;
+    sb_strict();
+    wait_frames(4, 64 * 6, "after the change");
+    expect_register(RegMap, 32'hFFFF_FFFF, 32'(LockWire[form]), "MAP after the change");
+    expect_wire_lock(AllWires, "after the change");
+    set_fault(LockWire[form], FaultStuck0);
+    wait_frames(2, 64 * 4, "replaced wire stuck at 0");
+    lock_trial = 0;
+    fail_context = "";
+
+    if (probe_bound) begin
+      lock_what = {lock_what, ", bundle taken in ", lock_cycle_text(probe_take_cycle), ", map in use from ",
+                   lock_cycle_text(probe_map_cycle), ", frame lock from ", lock_cycle_text(probe_lock_cycle)};
+    end
+    $display("%s: forwarding restarts at the marker of f + %0d", lock_what, restart_frame - release_frame);
+    if (lock_rises != rises + 1 || lock_falls != falls || !sts_lock) begin
+      fail($sformatf("%s: the lock was not kept, with %0d rises and %0d falls of sts_lock after the release and %s",
+                     lock_what, lock_rises - rises, lock_falls - falls, sts_lock ? "sts_lock high at the end"
+                     : "sts_lock low at the end"));
+    end
+    check_counters(lock_what);
+    if (restart_frame == marker_frame + 1 && lock_on_marker[form] > 0) begin
+      fail({lock_what, ": lock a frame late after an earlier write that locked on the marker"});
+    end else if (restart_frame == marker_frame + 1) begin
+      lock_later[form]++;
+    end else if (restart_frame == marker_frame) begin
+      lock_on_marker[form]++;
+    end else begin
+      fail($sformatf("%s: forwarding restarts at the marker of f + %0d, expected f + 4 or f + 5", lock_what,
+                     restart_frame - release_frame));
+    end
+
+    // take cycle against the lock marker's cycle
+    if (probe_bound) begin
+      if (probe_marker_cycle < 0 || probe_take_cycle < 0 || probe_map_cycle < 0) begin
+        fail($sformatf("%s: the probe saw no %s", lock_what, probe_marker_cycle < 0 ? "locked marker of wire 0"
+                       : probe_take_cycle < 0 ? "take of the bundle" : "new map in use"));
+      end else begin
+        offset = probe_take_cycle - probe_marker_cycle;
+        if (offset >= LockEarliest && offset <= LockLatest) begin
+          lock_taken[form][offset - LockEarliest] = 1;
+        end
+      end
+    end
+  endtask
+
+  task automatic test_map_lock();
+    align_pattern_wires = '0;
+    align_pattern_word = -1;
+    align_header_wire = -1;
+    align_last_word_wire = -1;
+    align_build_payload("map lock");
+    for (int w = 0; w < 19; w++) begin
+      u_far_end.lag[w] = LockLags[0][w];
+    end
+    u_far_end.spare_source = LockWire[0];
+    u_far_end.skip_mode = SkipEveryGap;
+    power_on(20000, 0);
+    check_training('0, NoMap, 0, "map lock");
+    rebase_counters();
+    relock(3, 20000, "map lock");
+
+    // forms alternate, so that a failure of each shows early
+    for (int form = 0; form < LockForms; form++) begin
+      lock_later[form] = 0;
+      lock_on_marker[form] = 0;
+      lock_taken[form] = '{default: 0};
+    end
+    for (int point = 0; point < LockPoints; point++) begin
+      for (int form = 0; form < LockForms; form++) begin
+        lock_trial_run(form, LockFirstWrite + point);
+      end
+    end
+
+    // sweep coverage
+    for (int form = 0; form < LockForms; form++) begin
+      if (lock_later[form] < LockBefore || lock_on_marker[form] < LockAfter) begin
+        fail($sformatf("map change at frame lock, form %s: %0d writes locked a frame late and %0d on the marker, %s",
+                       form == 0 ? "A" : "B", lock_later[form], lock_on_marker[form],
+                       $sformatf("expected at least %0d and %0d", LockBefore, LockAfter)));
+      end
+      for (int offset = LockEarliest; offset <= LockLatest && probe_bound; offset++) begin
+        if (!lock_taken[form][offset - LockEarliest]) begin
+          fail($sformatf("map change at frame lock, form %s: no bundle was taken in cycle c%s%0d",
+                         form == 0 ? "A" : "B", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset));
+        end
+      end
+    end
+    if (!probe_bound) begin
+      $display("map change at frame lock: no cycle probe bound, so the sweep is judged at the ports alone");
+    end
+  endtask
diff -ruN a/tb/slice_lock_probe.sv b/tb/slice_lock_probe.sv
--- a/tb/slice_lock_probe.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/slice_lock_probe.sv	2026-12-27 23:29:58.999975968 +0000
@@ -0,0 +1,36 @@
+module slice_lock_probe;
+  timeunit 1ps;
+  timeprecision 1ps;
+
+  int cycle;
+
+  initial begin
+    bow_slice_tb.probe_bound = 1;
+  end
+
+  // Counted at the falling edge of clk_slc from the release of the trial's reset.
+  always @(negedge bow_slice_tb.clk_slc) begin
+    if (!bow_slice_tb.lock_trial) begin
+      cycle = 0;
+    end else begin
+      cycle++;
+      if (bow_slice_tb.probe_marker_cycle < 0 && bow_slice_tb.dut.g_wire[0].u_align.marker
+          && bow_slice_tb.dut.g_wire[0].u_align.locked) begin
+        bow_slice_tb.probe_marker_cycle = cycle;
+      end
+      if (bow_slice_tb.probe_take_cycle < 0 && bow_slice_tb.lock_written && bow_slice_tb.dut.u_config.u_receive.take)
+      begin
+        bow_slice_tb.probe_take_cycle = cycle;
+      end
+      if (bow_slice_tb.probe_map_cycle < 0 && bow_slice_tb.dut.slice_map != 5'd31) begin
+        bow_slice_tb.probe_map_cycle = cycle;
+      end
+      if (bow_slice_tb.probe_lock_cycle < 0 && bow_slice_tb.dut.frame_lock) begin
+        bow_slice_tb.probe_lock_cycle = cycle;
+      end
+    end
+  end
+
+endmodule
+
+bind bow_slice_tb slice_lock_probe u_lock_probe ();
