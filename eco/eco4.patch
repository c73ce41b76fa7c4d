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
+++ b/rtl/slice/frame_sync.sv	2026-12-27 21:48:44.330495428 +0000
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
@@ -107,16 +113,30 @@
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
+  // Each decision is taken with the map of its cycle and reaches the wires in the next, and a move or slip
+  // reaches the aligned bytes two cycles after that. A map change in between would send it to the wrong wires,
+  // or map the unmapped wire while it is still a word off the slice, so the map in use waits until the decision
+  // has settled. That is at most three cycles, and the configuration transfer itself does not wait.
+  assign lock_next = !frame_lock && !late && all_locked && marker_word;
+  assign late_next = !frame_lock && !late && !(all_locked && marker_word) && locked_marker && !(|rehunt);
+  assign placing = lock_next || late_next || move_next || move || spare_slip_next || spare_slip
+                   || spare_rehunt_next;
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
