--- a/rtl/marapi_tap_scheduler.sv
+++ b/rtl/marapi_tap_scheduler.sv
@@ -128,6 +128,7 @@
     logic [TAPS-1:0]      pend_host;
     logic [TAPS-1:0]      pend_zero;
     logic [TAPS-1:0]      wb_capture;
+    logic [TAPS-1:0]      wb_defer;
     logic [TAPS-1:0]      host_load;
     logic [255:0]         ram_rdata    [TAPS];
     logic [TAP_DEPTH-1:0] cleared      [TAPS];
@@ -548,6 +549,7 @@
     logic [1:0]           wbq_head;
     logic [1:0]           wbq_tail;
     logic                 wb_rmw;
+    logic                 wb_held;
     logic                 wb_accept;
     logic                 wb_ready;
     logic                 wb_full;
@@ -564,6 +566,12 @@
     assign wb_macro   = wbq_macro[wbq_head];
     assign wb_dequeue = (run_tap & |grant_wb_write) | |wb_capture;
 
+    // A read-modify-write never reads twice. If the read of word 0 that a
+    // waiting start bin needs takes its macro after the read, the merged
+    // word waits in the write data register (wb_held) and is written as a
+    // full word once the macro is free, so the head is not held for a
+    // second read while write-backs keep arriving.
+
     // More than one entry waiting
     always_comb begin
         logic seen;
@@ -581,6 +589,7 @@
             wbq_head  <= 2'd0;
             wbq_tail  <= 2'd0;
             wb_rmw    <= 1'b0;
+            wb_held   <= 1'b0;
         end else begin
             if (wb_dequeue) begin
                 wbq_valid[wbq_head] <= 1'b0;
@@ -592,9 +601,14 @@
             end
             if (run_tap && |grant_wb_read) begin
                 wb_rmw <= 1'b1;
-            end else if (|wb_capture || |rmw_yield) begin
+            end else if (|wb_capture || |wb_defer) begin
                 wb_rmw <= 1'b0;
             end
+            if (|wb_defer) begin
+                wb_held <= 1'b1;
+            end else if (wb_dequeue) begin
+                wb_held <= 1'b0;
+            end
         end
     end
 
@@ -891,15 +905,17 @@
     // ------------------------------------------------------------------------
 
     // Each macro goes to the write-back queue head (a write, or the read of
-    // a read-modify-write), else the prefetcher, else the host read. A full
-    // write gives way to the prefetcher while it is alone in the queue. At
-    // B = 2 the write-backs walk the macros in step with the prefetcher, and
-    // always losing would hold it to one word every two cycles. The read of
+    // a read-modify-write), else the prefetcher, else the host read. A
+    // write-back gives way to the prefetcher while it is alone in the queue.
+    // At B = 2 the write-backs walk the macros in step with the prefetcher,
+    // and always losing would hold it to one word every two cycles, and a
+    // read-modify-write would hold a macro for three just before the next
+    // symbol reads the same macro. The read of
     // word 0 that a waiting start bin needs goes ahead of every write-back.
     // The write of a read-modify-write is loaded when its read data arrives,
     // and the macro stays locked from its read to that moment, except for
-    // that read of word 0: the write-back then drops its read and starts
-    // again. A host access starts only while no read-modify-write of the
+    // that read of word 0, after which the merged word is held and written
+    // like a full one. A host access starts only while no read-modify-write of the
     // write-back queue is waiting or running, because the two share the
     // read data select. No write-back is loaded while a host
     // read-modify-write waits for the write data register.
@@ -911,9 +927,9 @@
             lock[i]           = (wb_rmw && wb_macro == 2'(i) && !rmw_yield[i]) || (host_rmw && host_macro == 2'(i));
             wb_here[i]        = wb_ready && wb_macro == 2'(i) && !lock[i];
             fetch_here[i]     = fetch_want && issue_macro == 2'(i) && !lock[i];
-            wb_first[i]       = wb_here[i] && (first_read ? !fetch_here[i] : (!wb_full || wb_backlog || !fetch_here[i]));
-            grant_wb_write[i] = wb_first[i] && wb_full;
-            grant_wb_read[i]  = wb_first[i] && !wb_full;
+            wb_first[i]       = wb_here[i] && (first_read ? !fetch_here[i] : (wb_backlog || !fetch_here[i]));
+            grant_wb_write[i] = wb_first[i] && (wb_full || wb_held);
+            grant_wb_read[i]  = wb_first[i] && !wb_full && !wb_held;
             grant_fetch[i]    = fetch_here[i] && !wb_first[i];
             grant_host[i]     = host_want && host_macro == 2'(i) && !lock[i] && !wb_here[i] && !fetch_here[i];
         end
@@ -931,7 +947,8 @@
     // after the cleared flags are set.
     assign read_now   = ctrl_ce & ~ctrl_we & {TAPS{run_tap}};
     assign write_now  = ctrl_ce & ctrl_we & {TAPS{run_tap}};
-    assign wb_capture = pend_wb & {TAPS{~clear_late}} & ~rmw_yield;
+    assign wb_capture = pend_wb & {TAPS{~clear_late}} & ~rmw_yield & ~ctrl_ce;
+    assign wb_defer   = pend_wb & {TAPS{~clear_late}} & (rmw_yield | ctrl_ce);
     assign host_load  = pend_host & {TAPS{host_write & ~host_abort & ~clear_late}};
 
     always_ff @(posedge clk) begin
@@ -975,7 +992,7 @@
             pend_host  <= '0;
         end else begin
             pend_fetch <= read_now & ctrl_fetch & {TAPS{~restart & ~start_flush}};
-            pend_wb    <= read_now & ctrl_wb & {TAPS{~clear_late}} & ~rmw_yield;
+            pend_wb    <= read_now & ctrl_wb & {TAPS{~clear_late}};
             pend_host  <= read_now & ctrl_host & {TAPS{~host_abort}};
         end
     end
