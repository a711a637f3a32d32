--- a/rtl/marapi_hist_reader.sv
+++ b/rtl/marapi_hist_reader.sv
@@ -119,6 +119,7 @@
     logic [1:0]           fetch_word_phase;
     logic [7:0]           fetch_row;
     logic [1:0]           fetch_rot;
+    logic [10:2]          fetch_bin_high;
     logic [10:0]          fetch_bin;
     logic [10:0]          fetch_nbins;
 
@@ -132,6 +133,10 @@
 
     assign start_match = (sym_number == fetch_sym) && !restart;
 
+    // The fetch position moves in whole history words, so its two low bits
+    // are constant and kept out of the register.
+    assign fetch_bin = {fetch_bin_high, 2'b00};
+
     // The start reaches the fetcher one cycle late, which costs no cycle and
     // needs no bypass. Word 2 cannot issue before word 0 leaves the queue,
     // 12 bins after the start, and word 0 of the next symbol waits for the
@@ -147,7 +152,7 @@
             fetch_word_phase <= 2'd0;
             fetch_row        <= 8'd0;
             fetch_rot        <= 2'd0;
-            fetch_bin        <= 11'd0;
+            fetch_bin_high   <= 9'd0;
             fetch_nbins      <= 11'd0;
         end else if (restart) begin
             fetch_active     <= 1'b1;
@@ -159,7 +164,7 @@
             fetch_word_phase <= 2'd0;
             fetch_row        <= 8'd0;
             fetch_rot        <= 2'd0;
-            fetch_bin        <= 11'd0;
+            fetch_bin_high   <= 9'd0;
         end else if (start_flush) begin
             fetch_started    <= 1'b0;
             fetch_sym        <= sym_number;
@@ -169,12 +174,12 @@
             fetch_word_phase <= 2'd0;
             fetch_row        <= 8'd0;
             fetch_rot        <= next_phase;
-            fetch_bin        <= 11'd0;
+            fetch_bin_high   <= 9'd0;
             if (first_issue) begin
                 fetch_word       <= 8'd1;
                 fetch_word_phase <= 2'd1;
                 fetch_rot        <= (next_phase == 2'(TAPS - 1)) ? 2'd0 : next_phase + 2'd1;
-                fetch_bin        <= 11'(LANES);
+                fetch_bin_high   <= 9'(LANES / 4);
             end
         end else begin
             if (start_late) begin
@@ -191,12 +196,12 @@
                 fetch_word_phase <= 2'd0;
                 fetch_row        <= 8'd0;
                 fetch_rot        <= (fetch_sym_phase == 2'(TAPS - 1)) ? 2'd0 : fetch_sym_phase + 2'd1;
-                fetch_bin        <= 11'd0;
+                fetch_bin_high   <= 9'd0;
             end else if (read_issue) begin
                 fetch_word       <= fetch_word + 8'd1;
                 fetch_word_phase <= (fetch_word_phase == 2'(TAPS - 1)) ? 2'd0 : fetch_word_phase + 2'd1;
                 fetch_rot        <= (fetch_rot == 2'(TAPS - 1)) ? 2'd0 : fetch_rot + 2'd1;
-                fetch_bin        <= fetch_bin + 11'(LANES);
+                fetch_bin_high   <= fetch_bin_high + 9'(LANES / 4);
                 if (fetch_word_phase == 2'(TAPS - 1)) begin
                     fetch_row <= fetch_row + 8'd1;
                 end
--- a/rtl/marapi_tap_scheduler.sv
+++ b/rtl/marapi_tap_scheduler.sv
@@ -137,9 +137,10 @@
     logic                 host_write_done;
     logic [9:0]           host_word;
     logic                 start_flush;
-    logic                 first_held;
     logic                 fetch_pending;
     logic                 first_pending;
+    logic [TAPS-1:0]      rmw_yield;
+    logic                 first_read;
 
     // ------------------------------------------------------------------------
     // Symbol events and clear epoch
@@ -200,7 +201,6 @@
     logic                   fetch_room;
     logic                   fetch_allowed;
     logic                   fetch_last;
-    logic                   fetch_held;
     logic                   fetch_want;
     logic                   fetch_issue;
     logic [1:0]             issue_macro;
@@ -227,8 +227,7 @@
     assign fetch_room    = ~&entry_alloc;
     assign fetch_allowed = fetch_known_now | (fetch_word[9:1] == 9'd0);
     assign fetch_last    = fetch_known_now & (fetch_end >= 12'(fetch_nbins_now));
-    assign fetch_want    = start_flush ? ~first_held
-                                       : (fetch_active & fetch_room & fetch_allowed & ~fetch_held & ~restart);
+    assign fetch_want    = start_flush | (fetch_active & fetch_room & fetch_allowed & ~restart);
     assign fetch_issue   = run_tap & |grant_fetch;
 
     // A flush reads word 0 of the new symbol in its own cycle.
@@ -309,6 +308,11 @@
     logic [QUEUE_DEPTH-1:0] patch;
     logic [QUEUE_DEPTH-1:0] forward;
     logic [QUEUE_DEPTH-1:0] entry_pending;
+    logic [WB_DEPTH-1:0]    issue_source;
+    logic [WB_DEPTH-1:0]    entry_source [QUEUE_DEPTH];
+    logic [QUEUE_DEPTH-1:0] source_forward;
+    logic [TAP_BINS-1:0]    source_mask [QUEUE_DEPTH];
+    logic [WORD_BITS-1:0]   source_data [QUEUE_DEPTH];
     logic                   fill_zero;
     logic [WORD_BITS-1:0]   fill_data;
 
@@ -414,22 +418,32 @@
             entry_wait <= '0;
             for (int j = 0; j < QUEUE_DEPTH; j++) begin
                 entry_forward[j] <= '0;
+                entry_source[j]  <= '0;
             end
         end else if (start_flush) begin
             entry_wait <= QUEUE_DEPTH'(fetch_issue && first_pending);
             for (int j = 0; j < QUEUE_DEPTH; j++) begin
                 entry_forward[j] <= '0;
+                entry_source[j]  <= '0;
+            end
+            if (fetch_issue && !clear_late) begin
+                entry_source[0] <= issue_source;
             end
         end else begin
             entry_wait <= entry_wait & entry_pending;
             for (int j = 0; j < QUEUE_DEPTH; j++) begin
+                entry_source[j] <= '0;
                 if (forward[j]) begin
                     entry_forward[j] <= entry_forward[j] | wb_mask;
                 end
+                if (source_forward[j]) begin
+                    entry_forward[j] <= entry_forward[j] | source_mask[j];
+                end
             end
             if (fetch_issue) begin
                 entry_wait[tail_entry]    <= fetch_pending;
                 entry_forward[tail_entry] <= '0;
+                entry_source[tail_entry]  <= clear_late ? '0 : issue_source;
             end
             if (clear_late) begin
                 for (int j = 0; j < QUEUE_DEPTH; j++) begin
@@ -443,15 +457,17 @@
         for (genvar b = 0; b < TAP_BINS; b++) begin : gen_lane
             logic                 lane_clk;
             logic                 lane_forward;
+            logic                 lane_source;
             logic                 lane_fill;
             logic [LANE_BITS-1:0] data;
 
             assign lane_forward = forward[j] && wb_mask[b];
+            assign lane_source  = source_forward[j] && source_mask[j][b];
             assign lane_fill    = fill && fill_entry == 2'(j) && !entry_forward[j][b];
 
             marapi_clock_gate u_gate (
                 .clk         (clk),
-                .enable      (patch[j] || lane_forward || lane_fill),
+                .enable      (patch[j] || lane_forward || lane_source || lane_fill),
                 .test_enable (scan_en),
                 .gated_clk   (lane_clk)
             );
@@ -459,6 +475,7 @@
             always_ff @(posedge lane_clk) begin
                 data <= patch[j] ? wdata[b*LANE_BITS +: LANE_BITS]
                       : lane_forward ? wb_data[b*LANE_BITS +: LANE_BITS]
+                      : lane_source ? source_data[j][b*LANE_BITS +: LANE_BITS]
                       : fill_data[b*LANE_BITS +: LANE_BITS];
             end
 
@@ -479,7 +496,7 @@
     // The sequencer's admission reads the head through its own copy of the
     // head pointer, which stays clear of the buffer tree of the word select.
     assign tap_head_valid   = entry_ready[head_copy] & ~entry_wait[head_copy];
-    assign tap_head_filling = fill & (fill_entry == head_copy) & ~entry_wait[head_copy] & ~|entry_forward[head_copy];
+    assign tap_head_filling = fill & (fill_entry == head_copy) & ~entry_wait[head_copy];
     assign tap_head_word    = entry_word[head_copy];
     assign tap_head_tag     = entry_tag[head_copy];
     assign tap_fetch_tag    = fetch_tag;
@@ -501,7 +518,7 @@
                 lane_forwarded = entry_forward[head_entry][b];
             end
         end
-        if (!entry_ready[head_entry]) begin
+        if (!entry_ready[head_entry] && !lane_forwarded) begin
             lane_data = fill_data[LANE_BITS-1:0];
         end
     end
@@ -510,7 +527,7 @@
     // the read data. The start bin of a clearing symbol and the bin after
     // it enter S1 before the queue entries are marked, so both are zeroed
     // here.
-    assign head_zero = entry_ready[head_entry] ? (entry_zero[head_entry] & ~lane_forwarded) : (~fill | fill_zero);
+    assign head_zero = lane_forwarded ? 1'b0 : (entry_ready[head_entry] ? entry_zero[head_entry] : (~fill | fill_zero));
     assign lane_zero = s1_pass | s1_clear | clear_late | head_zero;
     assign w_sel     = lane_zero ? '0 : lane_data;
 
@@ -575,7 +592,7 @@
             end
             if (run_tap && |grant_wb_read) begin
                 wb_rmw <= 1'b1;
-            end else if (|wb_capture) begin
+            end else if (|wb_capture || |rmw_yield) begin
                 wb_rmw <= 1'b0;
             end
         end
@@ -608,6 +625,38 @@
         assign wbq_data[j] = data;
     end
 
+    // Write-backs of the issued word
+    //
+    // A filter read does not wait for write-backs that have left the
+    // updater. The read is issued at once, and the queued write-backs of its
+    // word, together with one accepted at the same edge, are copied into the
+    // new entry in the next cycle. Their reads and writes come after the
+    // filter read, so the copy only replaces data that the read finds stale.
+    always_comb begin
+        logic [9:0] issue_word;
+        issue_word = start_flush ? 10'd0 : fetch_word;
+        for (int j = 0; j < WB_DEPTH; j++) begin
+            issue_source[j] = wbq_valid[j] && wbq_word[j] == issue_word;
+        end
+        if (wb_accept && wb_word == issue_word) begin
+            issue_source[wbq_tail] = 1'b1;
+        end
+    end
+
+    always_comb begin
+        for (int j = 0; j < QUEUE_DEPTH; j++) begin
+            source_forward[j] = |entry_source[j];
+            source_mask[j]    = '0;
+            source_data[j]    = '0;
+            for (int k = 0; k < WB_DEPTH; k++) begin
+                if (entry_source[j][k]) begin
+                    source_mask[j] = wbq_mask[k];
+                    source_data[j] = wbq_data[k];
+                end
+            end
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Host tap access
     // ------------------------------------------------------------------------
@@ -815,23 +864,25 @@
     // ------------------------------------------------------------------------
 
     // A host write waits while its word has a write-back to come. A filter
-    // read waits only for write-backs that have left the updater and are
-    // not yet performed, because later ones are forwarded into its entry.
+    // read waits for none: updates still in the updater are forwarded into
+    // its entry when they leave, and write-backs that have left are copied
+    // from the write-back queue. The request leaving at this edge counts as
+    // queued.
     always_comb begin
-        fetch_held    = wb_valid && wb_word == fetch_word;
-        first_held    = wb_valid && wb_word == 10'd0;
         host_held     = wb_valid && wb_word == host_word;
-        fetch_pending = 1'b0;
-        first_pending = 1'b0;
-        for (int n = 0; n < INFLIGHT; n++) begin
+        fetch_pending = inflight_valid[INFLIGHT-1] && !wb_valid
+                     && inflight_word[10*(INFLIGHT-1) +: 10] == fetch_word;
+        first_pending = inflight_valid[INFLIGHT-1] && !wb_valid
+                     && inflight_word[10*(INFLIGHT-1) +: 10] == 10'd0;
+        for (int n = 0; n < INFLIGHT - 1; n++) begin
             fetch_pending = fetch_pending || (inflight_valid[n] && inflight_word[10*n +: 10] == fetch_word);
             first_pending = first_pending || (inflight_valid[n] && inflight_word[10*n +: 10] == 10'd0);
-            host_held     = host_held || (inflight_valid[n] && inflight_word[10*n +: 10] == host_word);
+        end
+        for (int n = 0; n < INFLIGHT; n++) begin
+            host_held = host_held || (inflight_valid[n] && inflight_word[10*n +: 10] == host_word);
         end
         for (int j = 0; j < WB_DEPTH; j++) begin
-            fetch_held = fetch_held || (wbq_valid[j] && wbq_word[j] == fetch_word);
-            first_held = first_held || (wbq_valid[j] && wbq_word[j] == 10'd0);
-            host_held  = host_held || (wbq_valid[j] && wbq_word[j] == host_word);
+            host_held = host_held || (wbq_valid[j] && wbq_word[j] == host_word);
         end
     end
 
@@ -843,21 +894,24 @@
     // a read-modify-write), else the prefetcher, else the host read. A full
     // write gives way to the prefetcher while it is alone in the queue. At
     // B = 2 the write-backs walk the macros in step with the prefetcher, and
-    // always losing would hold it to one word every two cycles. A lone
-    // read-modify-write also gives way to the read of word 0 at a flush,
-    // which the waiting start bin needs at once. The
-    // write of a read-modify-write is loaded when its read data arrives, and
-    // the macro stays locked from its read to that moment. A host access
-    // starts only while no read-modify-write of the write-back queue is
-    // waiting or running, because the two share the read data select. No
-    // write-back is loaded while a host read-modify-write waits for the
-    // write data register.
+    // always losing would hold it to one word every two cycles. The read of
+    // word 0 that a waiting start bin needs goes ahead of every write-back.
+    // The write of a read-modify-write is loaded when its read data arrives,
+    // and the macro stays locked from its read to that moment, except for
+    // that read of word 0: the write-back then drops its read and starts
+    // again. A host access starts only while no read-modify-write of the
+    // write-back queue is waiting or running, because the two share the
+    // read data select. No write-back is loaded while a host
+    // read-modify-write waits for the write data register.
+    assign first_read = fetch_want & (start_flush | (start_head & (fetch_word == 10'd0) & (fetch_tag == sym_number[0])));
+
     always_comb begin
         for (int i = 0; i < TAPS; i++) begin
-            lock[i]           = (wb_rmw && wb_macro == 2'(i)) || (host_rmw && host_macro == 2'(i));
+            rmw_yield[i]      = run_tap && first_read && i == 0 && wb_rmw && wb_macro == 2'd0;
+            lock[i]           = (wb_rmw && wb_macro == 2'(i) && !rmw_yield[i]) || (host_rmw && host_macro == 2'(i));
             wb_here[i]        = wb_ready && wb_macro == 2'(i) && !lock[i];
             fetch_here[i]     = fetch_want && issue_macro == 2'(i) && !lock[i];
-            wb_first[i]       = wb_here[i] && (!(wb_full || start_flush) || wb_backlog || !fetch_here[i]);
+            wb_first[i]       = wb_here[i] && (first_read ? !fetch_here[i] : (!wb_full || wb_backlog || !fetch_here[i]));
             grant_wb_write[i] = wb_first[i] && wb_full;
             grant_wb_read[i]  = wb_first[i] && !wb_full;
             grant_fetch[i]    = fetch_here[i] && !wb_first[i];
@@ -877,7 +931,7 @@
     // after the cleared flags are set.
     assign read_now   = ctrl_ce & ~ctrl_we & {TAPS{run_tap}};
     assign write_now  = ctrl_ce & ctrl_we & {TAPS{run_tap}};
-    assign wb_capture = pend_wb & {TAPS{~clear_late}};
+    assign wb_capture = pend_wb & {TAPS{~clear_late}} & ~rmw_yield;
     assign host_load  = pend_host & {TAPS{host_write & ~host_abort & ~clear_late}};
 
     always_ff @(posedge clk) begin
@@ -921,7 +975,7 @@
             pend_host  <= '0;
         end else begin
             pend_fetch <= read_now & ctrl_fetch & {TAPS{~restart & ~start_flush}};
-            pend_wb    <= read_now & ctrl_wb & {TAPS{~clear_late}};
+            pend_wb    <= read_now & ctrl_wb & {TAPS{~clear_late}} & ~rmw_yield;
             pend_host  <= read_now & ctrl_host & {TAPS{~host_abort}};
         end
     end
@@ -1028,6 +1082,8 @@
         for (int i = 0; i < TAPS; i++) begin
             if (!rst_n) begin
                 rmw_open[i] <= 1'b0;
+            end else if (rmw_yield[i]) begin
+                rmw_open[i] <= 1'b0;
             end else if (read_now[i] && (ctrl_wb[i] || (ctrl_host[i] && host_write))) begin
                 rmw_open[i] <= 1'b1;
             end else if (write_now[i] || !(lock[i] || pend_wb[i] || pend_host[i] || (ctrl_ce[i] && ctrl_we[i]))) begin
--- a/rtl/marapi_tap_updater.sv
+++ b/rtl/marapi_tap_updater.sv
@@ -324,12 +324,14 @@
     // ------------------------------------------------------------------------
 
     // A word closes when its last bin leaves U4. It also closes early, with
-    // the lanes it has, when a bin 0 is about to enter U4 (the symbol before
-    // was cut short) or when no trained bin is left in S1 to U3. Without the
-    // early close, a word of a symbol cut short would wait for a bin that
-    // never comes, and the scheduler would hold the next read of that word
-    // for ever. A word closed early by a gap in the stream is written back
-    // in two parts, each a read-modify-write.
+    // the lanes it has, when the next bin in S1 to U3 is a bin 0 (the symbol
+    // before was cut short) or when no trained bin is left in S1 to U3.
+    // Without the early close, a word of a symbol cut short would wait for a
+    // bin that never comes, and the scheduler would hold the next read of
+    // that word for ever. Closing as soon as the bin 0 is seen, rather than
+    // when it reaches U4, keeps the next symbol's reads of the word from
+    // waiting on the symbol's own start bin. A word closed early by a gap in
+    // the stream is written back in two parts, each a read-modify-write.
     logic                                word_open;
     logic [9:0]                          word_index;
     logic                                word_epoch;
@@ -337,10 +339,20 @@
     logic [TAP_BINS-1:0][TAPS-1:0][27:0] word_data;
     logic                                add;
     logic                                close;
+    logic                                start_next;
+
+    always_comb begin
+        start_next = 1'b0;
+        for (int j = S1; j <= U3; j++) begin
+            if (train_line[j] || start_line[j]) begin
+                start_next = start_line[j];
+            end
+        end
+    end
 
     assign add   = train_line[U4];
     assign close = (add && last_line[U4])
-                || ((word_open || add) && (start_line[U3] || train_line[U3:S1] == '0));
+                || ((word_open || add) && (start_next || train_line[U3:S1] == '0));
 
     always_ff @(posedge clk_word) begin
         if (!rst_n) begin
