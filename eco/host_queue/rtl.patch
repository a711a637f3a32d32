--- a/rtl/marapi_tap_scheduler.sv
+++ b/rtl/marapi_tap_scheduler.sv
@@ -67,7 +67,7 @@
     localparam int WORD_BITS   = LANE_BITS * TAP_BINS;
     localparam int FIELDS      = TAP_BINS * TAPS;
     localparam int QUEUE_DEPTH = (TAP_BINS > 2) ? 3 : 4;
-    localparam int WB_DEPTH    = 3;
+    localparam int WB_DEPTH    = (TAP_BINS > 2) ? 3 : 4;
     localparam int BIN_LIMIT   = 1920;
     localparam int TIMEOUT     = 4096;
 
@@ -538,8 +538,14 @@
 
     // Write-backs come every B cycles, but twice in a row where a symbol
     // ends, and a symbol cut short after a few bins adds another partial
-    // word soon after. A partial word holds the head for three cycles and a
-    // host read-modify-write for two more, so two entries are not enough.
+    // word soon after, closing its last word at once. The updater never
+    // waits, so the depth counts every delay of the head. A host
+    // read-modify-write holds it for two cycles and starts only with at most
+    // one full word queued. A partial word holds it for three, the start
+    // bin's read of word 0 takes its macro for one more and can defer the
+    // merged word to a later write. From a host write to the dequeue of a
+    // partial word behind it, the cut symbol closes three more words at
+    // B = 2 and two at B = 3 or more, so the depth is four at B = 2.
     logic [WB_DEPTH-1:0]  wbq_valid;
     logic [9:0]           wbq_word    [WB_DEPTH];
     logic [1:0]           wbq_macro   [WB_DEPTH];
@@ -714,7 +720,8 @@
     assign host_in_range   = (host_bin < 11'(BIN_LIMIT)) && (int'(host_index) < TAPS);
     assign host_expire     = (host_timer == 12'(TIMEOUT - 1));
     assign host_match      = (s1_tap_word == host_word) & (s1_tap_lane == host_lane);
-    assign host_want       = (host_state == HOST_WAIT) & ~host_expire & ~wb_partial & ~(host_write & host_held);
+    assign host_want       = (host_state == HOST_WAIT) & ~host_expire & ~wb_partial
+                           & ~(host_write & (host_held | wb_backlog));
     assign host_issue      = run_tap & |grant_host;
     assign host_rmw        = host_write & (host_state == HOST_READ);
     assign host_capture    = |pend_host;
@@ -918,7 +925,8 @@
     // like a full one. A host access starts only while no read-modify-write of the
     // write-back queue is waiting or running, because the two share the
     // read data select. No write-back is loaded while a host
-    // read-modify-write waits for the write data register.
+    // read-modify-write waits for the write data register, so a host write
+    // also waits while two write-backs are queued.
     assign first_read = fetch_want & (start_flush | (start_head & (fetch_word == 10'd0) & (fetch_tag == sym_number[0])));
 
     always_comb begin
