--- a/rtl/marapi_bin_sequencer.sv
+++ b/rtl/marapi_bin_sequencer.sv
@@ -27,10 +27,12 @@
 
     // word queue heads
     input  logic        tap_head_valid,
+    input  logic        tap_head_filling,
     input  logic [9:0]  tap_head_word,
     input  logic        tap_head_tag,
     input  logic        tap_fetch_tag,
     input  logic        hist_head_valid,
+    input  logic        hist_head_filling,
     input  logic [7:0]  hist_head_word,
     input  logic        hist_head_tag,
     input  logic        hist_fetch_tag,
@@ -62,7 +64,7 @@
     output logic [7:0]  rx_symbol,
     output logic        rx_symbol_valid,
     output logic        fetch_restart,
-    output logic [7:0]  fetch_symbol,
+    output logic        start_head,
 
     // status
     output logic        event_rx_unframed,
@@ -151,7 +153,6 @@
     logic        head_valid;
     logic        head_start;
     logic        next_tag;
-    logic        start_flush;
     logic        start_ready;
     logic        bin_ready;
     logic        admit;
@@ -170,12 +171,15 @@
     assign head_start = entry_user[0][0];
     assign next_tag = next_symbol[0];
 
-    assign start_flush = (tap_fetch_tag != next_tag)
-                      || (hist_fetch_tag != next_tag)
-                      || (tap_head_valid && ((tap_head_tag != next_tag) || (tap_head_word != 10'd0)))
-                      || (hist_head_valid && ((hist_head_tag != next_tag) || (hist_head_word != 8'd0)));
-
-    assign start_ready = !start_flush && tap_head_valid && hist_head_valid;
+    // The start bin may take word 0 in the cycle that its read data arrives.
+    assign start_ready = (tap_fetch_tag == next_tag)
+                      && (hist_fetch_tag == next_tag)
+                      && (tap_head_valid || tap_head_filling)
+                      && (tap_head_tag == next_tag)
+                      && (tap_head_word == 10'd0)
+                      && (hist_head_valid || hist_head_filling)
+                      && (hist_head_tag == next_tag)
+                      && (hist_head_word == 8'd0);
 
     assign in_range = (bin_index < current_nbins);
 
@@ -250,22 +254,12 @@
     // Fetch restarts
     // ------------------------------------------------------------------------
 
-    // The first transmit start since reset begins symbol 0; later restarts
-    // follow a receive symbol that ended early.
-    logic start_flush_request;
-
-    assign start_flush_request = head_valid && head_start && tx_started && start_flush;
-
-    always_comb begin
-        fetch_restart = 1'b0;
-        fetch_symbol  = next_symbol;
-        if (tx_started && !fetch_started) begin
-            fetch_restart = 1'b1;
-            fetch_symbol  = 8'd0;
-        end else if (start_flush_request) begin
-            fetch_restart = 1'b1;
-        end
-    end
+    // The first transmit start since reset begins symbol 0. After a receive
+    // symbol that ended early, each fetcher restarts its own queue when it
+    // sees the numbered start bin at the head of S0 and finds the queue
+    // holding another symbol.
+    assign fetch_restart = tx_started && !fetch_started;
+    assign start_head    = head_valid && head_start && tx_started;
 
     // ------------------------------------------------------------------------
     // State update
--- a/rtl/marapi_ec.sv
+++ b/rtl/marapi_ec.sv
@@ -121,13 +121,15 @@
     logic [7:0]  rx_symbol;
     logic        rx_symbol_valid;
     logic        fetch_restart;
-    logic [7:0]  fetch_symbol;
+    logic        start_head;
 
     logic        tap_head_valid;
+    logic        tap_head_filling;
     logic [9:0]  tap_head_word;
     logic        tap_head_tag;
     logic        tap_fetch_tag;
     logic        hist_head_valid;
+    logic        hist_head_filling;
     logic [7:0]  hist_head_word;
     logic        hist_head_tag;
     logic        hist_fetch_tag;
@@ -250,10 +252,12 @@
         .ctrl_clear          (ctrl_clear),
         .tx_started          (tx_started),
         .tap_head_valid      (tap_head_valid),
+        .tap_head_filling    (tap_head_filling),
         .tap_head_word       (tap_head_word),
         .tap_head_tag        (tap_head_tag),
         .tap_fetch_tag       (tap_fetch_tag),
         .hist_head_valid     (hist_head_valid),
+        .hist_head_filling   (hist_head_filling),
         .hist_head_word      (hist_head_word),
         .hist_head_tag       (hist_head_tag),
         .hist_fetch_tag      (hist_fetch_tag),
@@ -281,7 +285,7 @@
         .rx_symbol           (rx_symbol),
         .rx_symbol_valid     (rx_symbol_valid),
         .fetch_restart       (fetch_restart),
-        .fetch_symbol        (fetch_symbol),
+        .start_head          (start_head),
         .event_rx_unframed   (event_rx_unframed),
         .event_rx_overlength (event_rx_overlength),
         .symbol_count        (symbol_count)
@@ -342,8 +346,9 @@
         .sym_nbins          (sym_nbins),
         .sym_clear          (sym_clear),
         .fetch_restart      (fetch_restart),
-        .fetch_symbol       (fetch_symbol),
+        .start_head         (start_head),
         .hist_head_valid    (hist_head_valid),
+        .hist_head_filling  (hist_head_filling),
         .hist_head_word     (hist_head_word),
         .hist_head_tag      (hist_head_tag),
         .hist_fetch_tag     (hist_fetch_tag),
@@ -384,8 +389,9 @@
         .sym_nbins         (sym_nbins),
         .sym_clear         (sym_clear),
         .fetch_restart     (fetch_restart),
-        .fetch_symbol      (fetch_symbol),
+        .start_head        (start_head),
         .tap_head_valid    (tap_head_valid),
+        .tap_head_filling  (tap_head_filling),
         .tap_head_word     (tap_head_word),
         .tap_head_tag      (tap_head_tag),
         .tap_fetch_tag     (tap_fetch_tag),
--- a/rtl/marapi_hist_reader.sv
+++ b/rtl/marapi_hist_reader.sv
@@ -24,10 +24,11 @@
     input  logic [10:0]              sym_nbins,
     input  logic                     sym_clear,
     input  logic                     fetch_restart,
-    input  logic [7:0]               fetch_symbol,
+    input  logic                     start_head,
 
     // queue head and lane select
     output logic                     hist_head_valid,
+    output logic                     hist_head_filling,
     output logic [7:0]               hist_head_word,
     output logic                     hist_head_tag,
     output logic                     hist_fetch_tag,
@@ -67,33 +68,42 @@
     // Symbol events
     // ------------------------------------------------------------------------
 
-    // The start, the clear and the restart act one cycle late, through
-    // registers, so the sequencer's admission and flush decisions reach no
+    // The start, the clear and the first restart act one cycle late,
+    // through registers, so the sequencer's admission decision reaches no
     // fetch or queue state. sym_start and s1_hist_pop already carry run_seq,
     // which equals run_hist, so they are used without it.
     //
-    // A restart is taken at the same edge as in the tap scheduler. The
-    // sequencer can raise it again in the next cycle, before either queue
-    // has changed, and that repeat is ignored.
-    logic        start_late;
-    logic [10:0] start_nbins;
-    logic        clear_late;
-    logic        restart;
-    logic [7:0]  restart_symbol;
-    logic        start_match;
+    // The first restart is taken at the same edge as in the tap scheduler.
+    //
+    // The slot and phase of the symbol that the next start bin begins are
+    // registered for a flush. They lag sym_number by one cycle, so no flush
+    // is made in the cycle after a start.
+    logic                 start_late;
+    logic [10:0]          start_nbins;
+    logic                 clear_late;
+    logic                 restart;
+    logic                 start_match;
+    logic                 start_seen;
+    logic [1:0]           next_phase;
+    logic [SLOT_BITS-1:0] next_slot;
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             start_late <= 1'b0;
             clear_late <= 1'b0;
             restart    <= 1'b0;
+            start_seen <= 1'b0;
+            next_phase <= 2'd0;
+            next_slot  <= '0;
         end else begin
             start_late <= sym_start && start_match;
             clear_late <= sym_start && sym_clear;
-            restart    <= fetch_restart && !restart;
+            restart    <= fetch_restart;
+            start_seen <= sym_start;
+            next_phase <= 2'(symbol_residue(sym_number, TAPS));
+            next_slot  <= symbol_residue(sym_number, SLOTS);
         end
-        start_nbins    <= sym_nbins;
-        restart_symbol <= fetch_symbol;
+        start_nbins <= sym_nbins;
     end
 
     // ------------------------------------------------------------------------
@@ -113,6 +123,9 @@
     logic [10:0]          fetch_nbins;
 
     logic read_issue;
+    logic word_issue;
+    logic first_issue;
+    logic start_flush;
     logic write_issue;
     logic advance_symbol;
     logic capture;
@@ -139,14 +152,30 @@
         end else if (restart) begin
             fetch_active     <= 1'b1;
             fetch_started    <= 1'b0;
-            fetch_sym        <= restart_symbol;
-            fetch_sym_phase  <= 2'(symbol_residue(restart_symbol, TAPS));
-            fetch_sym_slot   <= symbol_residue(restart_symbol, SLOTS);
+            fetch_sym        <= 8'd0;
+            fetch_sym_phase  <= 2'd0;
+            fetch_sym_slot   <= '0;
+            fetch_word       <= 8'd0;
+            fetch_word_phase <= 2'd0;
+            fetch_row        <= 8'd0;
+            fetch_rot        <= 2'd0;
+            fetch_bin        <= 11'd0;
+        end else if (start_flush) begin
+            fetch_started    <= 1'b0;
+            fetch_sym        <= sym_number;
+            fetch_sym_phase  <= next_phase;
+            fetch_sym_slot   <= next_slot;
             fetch_word       <= 8'd0;
             fetch_word_phase <= 2'd0;
             fetch_row        <= 8'd0;
-            fetch_rot        <= 2'(symbol_residue(restart_symbol, TAPS));
+            fetch_rot        <= next_phase;
             fetch_bin        <= 11'd0;
+            if (first_issue) begin
+                fetch_word       <= 8'd1;
+                fetch_word_phase <= 2'd1;
+                fetch_rot        <= (next_phase == 2'(TAPS - 1)) ? 2'd0 : next_phase + 2'd1;
+                fetch_bin        <= 11'(LANES);
+            end
         end else begin
             if (start_late) begin
                 fetch_started <= 1'b1;
@@ -181,10 +210,12 @@
     // Tap to slot and macro mapping
     // ------------------------------------------------------------------------
 
-    logic [SLOT_BITS-1:0] tap_slot     [TAPS];
-    logic [SLOT_BITS-1:0] macro_slot   [TAPS];
-    logic [1:0]           macro_tap    [TAPS];
-    logic [7:0]           read_address [TAPS];
+    logic [SLOT_BITS-1:0] tap_slot      [TAPS];
+    logic [SLOT_BITS-1:0] macro_slot    [TAPS];
+    logic [1:0]           macro_tap     [TAPS];
+    logic [7:0]           read_address  [TAPS];
+    logic [SLOT_BITS-1:0] first_slot    [TAPS];
+    logic [7:0]           first_address [TAPS];
 
     // Tap t reads symbol n - t from macro (n - t + w) mod T, so macro i
     // serves tap (n + w - i) mod T.
@@ -202,6 +233,17 @@
         end
     end
 
+    // Word 0 of the next symbol, for a flush
+    always_comb begin
+        for (int i = 0; i < TAPS; i++) begin
+            logic [1:0] first_tap;
+            first_tap        = (next_phase >= 2'(i)) ? next_phase - 2'(i) : next_phase + 2'(TAPS - i);
+            first_slot[i]    = (next_slot >= SLOT_BITS'(first_tap)) ? next_slot - SLOT_BITS'(first_tap)
+                                                                    : next_slot + SLOT_BITS'(SLOTS) - SLOT_BITS'(first_tap);
+            first_address[i] = 8'(HIST_STRIDE * first_slot[i]);
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Fetch decision
     // ------------------------------------------------------------------------
@@ -211,6 +253,7 @@
     logic [7:0]  own_words;
     logic [10:0] own_length;
     logic        own_ready;
+    logic        first_ready;
     logic        word_wanted;
     logic        queue_room;
 
@@ -237,9 +280,17 @@
     assign queue_room = !(entry_alloc[0] && entry_alloc[1]);
     assign tail       = entry_alloc[head] ? !head : head;
 
-    // No read issues while a restart is pending. A read already in the
-    // controls is dropped through ctrl_drop or read_valid.
-    assign read_issue = run_hist && word_wanted && own_ready && queue_room && !restart;
+    // Word 0 of the next symbol must be written, or lie past its end.
+    assign first_ready = slot_valid[next_slot]
+                      && (slot_closed[next_slot] || slot_words[8*next_slot +: 8] != 8'd0
+                          || slot_length[11*next_slot +: 11] == 11'd0);
+
+    // No read issues while a restart is pending. A flush issues word 0 of
+    // the next symbol in its own cycle. A read already in the controls is
+    // dropped through ctrl_drop or read_valid.
+    assign word_issue  = run_hist && word_wanted && own_ready && queue_room && !restart && !start_flush;
+    assign first_issue = run_hist && start_flush && first_ready;
+    assign read_issue  = word_issue || first_issue;
 
     // The pointer moves to the next symbol one edge after the last word
     // issues, which keeps read_issue off the pointer's next-state logic.
@@ -250,6 +301,7 @@
     // ------------------------------------------------------------------------
 
     logic [LANES-1:0] issue_mask [TAPS];
+    logic [LANES-1:0] first_mask [TAPS];
 
     // A lane reads zero when its slot is empty or it lies past the slot
     // length. The length of the symbol's own slot can still shrink, but only
@@ -265,6 +317,13 @@
                                 && (remaining[10:0] > 11'(l));
             end
         end
+        for (int t = 0; t < TAPS; t++) begin
+            logic [SLOT_BITS-1:0] slot;
+            slot = (next_slot >= SLOT_BITS'(t)) ? next_slot - SLOT_BITS'(t) : next_slot + SLOT_BITS'(SLOTS - t);
+            for (int l = 0; l < LANES; l++) begin
+                first_mask[t][l] = slot_valid[slot] && (slot_length[11*slot +: 11] > 11'(l));
+            end
+        end
     end
 
     // ------------------------------------------------------------------------
@@ -302,7 +361,7 @@
                 ram_ce[i] <= read_issue || (write_issue && hist_write_macro == 2'(i));
                 ram_we[i] <= write_issue;
             end
-        end else if (restart) begin
+        end else if (restart || start_flush) begin
             ctrl_drop <= 1'b1;
         end
     end
@@ -310,9 +369,13 @@
     always_ff @(posedge clk) begin
         if (run_hist) begin
             for (int i = 0; i < TAPS; i++) begin
-                ram_address[i] <= read_issue ? read_address[i] : hist_write_address;
+                ram_address[i] <= first_issue ? first_address[i]
+                                : word_issue ? read_address[i] : hist_write_address;
             end
-            if (read_issue) begin
+            if (first_issue) begin
+                issued_entry <= 1'b0;
+                issued_rot   <= next_phase;
+            end else if (word_issue) begin
                 issued_entry <= tail;
                 issued_rot   <= fetch_rot;
             end
@@ -346,7 +409,7 @@
         if (!rst_n) begin
             read_valid <= 1'b0;
         end else begin
-            read_valid <= ctrl_read && run_hist && !ctrl_drop && !restart;
+            read_valid <= ctrl_read && run_hist && !ctrl_drop && !restart && !start_flush;
         end
     end
 
@@ -386,6 +449,11 @@
             entry_full  <= 2'b00;
             head        <= 1'b0;
             head_copy   <= 1'b0;
+        end else if (start_flush) begin
+            entry_alloc <= {1'b0, first_issue};
+            entry_full  <= 2'b00;
+            head        <= 1'b0;
+            head_copy   <= 1'b0;
         end else begin
             if (read_issue) begin
                 entry_alloc[tail] <= 1'b1;
@@ -405,7 +473,13 @@
     // Every entry at a clear holds a word of the clearing symbol, so its
     // older taps are cut one edge after the clear.
     always_ff @(posedge clk) begin
-        if (read_issue) begin
+        if (first_issue) begin
+            entry_word[0] <= 8'd0;
+            entry_tag[0]  <= sym_number[0];
+            for (int t = 0; t < TAPS; t++) begin
+                entry_mask[0][t] <= first_mask[t];
+            end
+        end else if (word_issue) begin
             entry_word[tail] <= fetch_word;
             entry_tag[tail]  <= fetch_sym[0];
             for (int t = 0; t < TAPS; t++) begin
@@ -443,9 +517,17 @@
 
     // The sequencer's admission reads the head through a copy of the head
     // pointer, which stays clear of the buffer tree of the lane select.
-    assign hist_head_valid = entry_full[head_copy];
-    assign hist_head_word  = entry_word[head_copy];
-    assign hist_head_tag   = entry_tag[head_copy];
+    assign hist_head_valid   = entry_full[head_copy];
+    assign hist_head_filling = capture && (read_entry == head_copy);
+    assign hist_head_word    = entry_word[head_copy];
+    assign hist_head_tag     = entry_tag[head_copy];
+
+    // A numbered start bin at the head of S0 flushes the queue when the
+    // queue holds another symbol.
+    assign start_flush = start_head && fetch_active && !restart && !start_seen
+                      && ((fetch_sym[0] != sym_number[0])
+                          || (entry_alloc[head_copy] && ((entry_tag[head_copy] != sym_number[0])
+                                                         || (entry_word[head_copy] != 8'd0))));
 
     // ------------------------------------------------------------------------
     // Lane select
@@ -461,8 +543,14 @@
         end
     end
 
-    // The start bin of a clearing symbol and the bin after it enter S1
-    // before the queued masks change, so taps t >= 1 are cut here for both.
+    // A start bin admitted while its word is being captured takes lane 0 from
+    // the crossbar. The start bin of a clearing symbol and the bin after it
+    // enter S1 before the queued masks change, so taps t >= 1 are cut here
+    // for both.
+    logic head_arriving;
+
+    assign head_arriving = capture && (read_entry == head);
+
     always_comb begin
         for (int t = 0; t < TAPS; t++) begin
             logic [19:0] lane_data;
@@ -475,7 +563,10 @@
                     lane_keep |= lane_hit[LANES*e + l] && entry_mask[e][t][l];
                 end
             end
-            lane_keep = lane_keep && entry_full[head] && !(t != 0 && (s1_clear || clear_late));
+            if (!entry_full[head]) begin
+                lane_data = crossbar[WORD_BITS*t +: 20];
+            end
+            lane_keep = lane_keep && (entry_full[head] || head_arriving) && !(t != 0 && (s1_clear || clear_late));
             x_sel[20*t +: 20] = lane_keep ? lane_data : 20'd0;
         end
     end
@@ -489,7 +580,11 @@
     logic       write_hits_queue;
 
     always_ff @(posedge clk) begin
-        if (read_issue) begin
+        if (first_issue) begin
+            for (int i = 0; i < TAPS; i++) begin
+                entry_address[0][i] <= first_address[i];
+            end
+        end else if (word_issue) begin
             for (int i = 0; i < TAPS; i++) begin
                 entry_address[tail][i] <= read_address[i];
             end
@@ -508,7 +603,7 @@
     end
 
     a_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
-        read_issue |-> !entry_alloc[tail]);
+        word_issue |-> !entry_alloc[tail]);
 
     a_capture_allocated : assert property (@(posedge clk) disable iff (!rst_n)
         capture |-> (entry_alloc[read_entry] && !entry_full[read_entry]));
@@ -530,8 +625,9 @@
     a_clear_with_start : assert property (@(posedge clk) disable iff (!rst_n)
         (sym_start && sym_clear) |-> (s1_load && s1_clear));
 
-    a_restart_repeat_same : assert property (@(posedge clk) disable iff (!rst_n)
-        (fetch_restart && restart) |-> (fetch_symbol == restart_symbol));
+    a_flush_slot : assert property (@(posedge clk) disable iff (!rst_n)
+        start_flush |-> (next_slot == symbol_residue(sym_number, SLOTS)
+                         && next_phase == 2'(symbol_residue(sym_number, TAPS))));
 
     a_no_issue_when_idle : assert property (@(posedge clk) disable iff (!rst_n)
         read_issue |-> fetch_active);
--- a/rtl/marapi_tap_scheduler.sv
+++ b/rtl/marapi_tap_scheduler.sv
@@ -27,10 +27,11 @@
     input  logic [10:0]              sym_nbins,
     input  logic                     sym_clear,
     input  logic                     fetch_restart,
-    input  logic [7:0]               fetch_symbol,
+    input  logic                     start_head,
 
     // tap queue head
     output logic                     tap_head_valid,
+    output logic                     tap_head_filling,
     output logic [9:0]               tap_head_word,
     output logic                     tap_head_tag,
     output logic                     tap_fetch_tag,
@@ -135,16 +136,17 @@
     logic                 host_rmw;
     logic                 host_write_done;
     logic [9:0]           host_word;
+    logic                 start_flush;
+    logic                 first_held;
+    logic                 fetch_pending;
+    logic                 first_pending;
 
     // ------------------------------------------------------------------------
     // Symbol events and clear epoch
     // ------------------------------------------------------------------------
 
-    // A restart is registered before use, to keep the sequencer's flush
-    // decision off the arbitration path. It acts at any edge, because
-    // repeating it during a stall changes nothing. The request seen in the
-    // cycle after it is the same one, raised again before the queue
-    // changed, and is ignored.
+    // The first restart after reset is registered before use and acts at
+    // any edge.
     //
     // A clear also acts one cycle late, through clear_late, for the same
     // reason. Operations loaded at the edge of the clear go ahead, and the
@@ -157,7 +159,6 @@
     logic pop_now;
     logic epoch_q;
     logic restart;
-    logic restart_tag;
 
     assign start_now = sym_start & run_tap;
     assign clear_now = start_now & sym_clear;
@@ -168,12 +169,10 @@
             epoch_q     <= 1'b0;
             clear_late  <= 1'b0;
             restart     <= 1'b0;
-            restart_tag <= 1'b0;
         end else begin
             epoch_q     <= epoch_q ^ clear_now;
             clear_late  <= clear_now;
-            restart     <= fetch_restart & ~restart;
-            restart_tag <= fetch_symbol[0];
+            restart     <= fetch_restart;
         end
     end
 
@@ -204,6 +203,8 @@
     logic                   fetch_held;
     logic                   fetch_want;
     logic                   fetch_issue;
+    logic [1:0]             issue_macro;
+    logic [7:0]             issue_address;
 
     // The start of the fetched symbol is registered to keep the admission
     // off the fetch state. In the cycle after the start, its known flag and
@@ -226,9 +227,14 @@
     assign fetch_room    = ~&entry_alloc;
     assign fetch_allowed = fetch_known_now | (fetch_word[9:1] == 9'd0);
     assign fetch_last    = fetch_known_now & (fetch_end >= 12'(fetch_nbins_now));
-    assign fetch_want    = fetch_active & fetch_room & fetch_allowed & ~fetch_held & ~restart;
+    assign fetch_want    = start_flush ? ~first_held
+                                       : (fetch_active & fetch_room & fetch_allowed & ~fetch_held & ~restart);
     assign fetch_issue   = run_tap & |grant_fetch;
 
+    // A flush reads word 0 of the new symbol in its own cycle.
+    assign issue_macro   = start_flush ? 2'd0 : fetch_macro;
+    assign issue_address = start_flush ? 8'd0 : fetch_address;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             fetch_active  <= 1'b0;
@@ -241,12 +247,19 @@
             fetch_end     <= 12'(TAP_BINS);
         end else if (restart) begin
             fetch_active  <= 1'b1;
-            fetch_tag     <= restart_tag;
+            fetch_tag     <= 1'b0;
             fetch_known   <= 1'b0;
             fetch_word    <= 10'd0;
             fetch_macro   <= 2'd0;
             fetch_address <= 8'd0;
             fetch_end     <= 12'(TAP_BINS);
+        end else if (start_flush) begin
+            fetch_tag     <= sym_number[0];
+            fetch_known   <= 1'b0;
+            fetch_word    <= fetch_issue ? 10'd1 : 10'd0;
+            fetch_macro   <= fetch_issue ? 2'd1 : 2'd0;
+            fetch_address <= 8'd0;
+            fetch_end     <= fetch_issue ? 12'(2 * TAP_BINS) : 12'(TAP_BINS);
         end else begin
             if (start_late) begin
                 fetch_known <= 1'b1;
@@ -282,6 +295,8 @@
     // lasts two cycles, and a fourth entry covers a macro locked for three
     // cycles by a read-modify-write where a symbol starts.
     logic [QUEUE_DEPTH-1:0] entry_ready;
+    logic [QUEUE_DEPTH-1:0] entry_wait;
+    logic [TAP_BINS-1:0]    entry_forward [QUEUE_DEPTH];
     logic [QUEUE_DEPTH-1:0] entry_zero;
     logic [QUEUE_DEPTH-1:0] entry_tag;
     logic [9:0]             entry_word [QUEUE_DEPTH];
@@ -292,6 +307,8 @@
     logic [1:0]             fill_entry;
     logic                   fill;
     logic [QUEUE_DEPTH-1:0] patch;
+    logic [QUEUE_DEPTH-1:0] forward;
+    logic [QUEUE_DEPTH-1:0] entry_pending;
     logic                   fill_zero;
     logic [WORD_BITS-1:0]   fill_data;
 
@@ -310,9 +327,24 @@
 
     // A host write refreshes a filled copy of its word. An entry still
     // waiting for its read is filled after the write.
+    //
+    // After a symbol cut short, a word can be queued while trained bins of
+    // that symbol still update it. Each write-back of the word also writes
+    // its lanes into the entry, and a later fill leaves those lanes alone.
+    // The entry waits until no update of the word is left in the updater.
+    // The last slot of the in-flight list holds the word under assembly or
+    // its request, and a request is forwarded at this edge, so it counts no
+    // longer.
     always_comb begin
         for (int j = 0; j < QUEUE_DEPTH; j++) begin
-            patch[j] = host_write_done && entry_ready[j] && entry_word[j] == host_word;
+            patch[j]         = host_write_done && entry_ready[j] && entry_word[j] == host_word;
+            forward[j]       = wb_valid && wb_epoch == epoch_q && !clear_late
+                            && entry_alloc[j] && entry_word[j] == wb_word;
+            entry_pending[j] = inflight_valid[INFLIGHT-1] && !wb_valid
+                            && inflight_word[10*(INFLIGHT-1) +: 10] == entry_word[j];
+            for (int n = 0; n < INFLIGHT - 1; n++) begin
+                entry_pending[j] = entry_pending[j] || (inflight_valid[n] && inflight_word[10*n +: 10] == entry_word[j]);
+            end
         end
     end
 
@@ -324,6 +356,13 @@
             head_copy   <= 2'd0;
             tail_entry  <= 2'd0;
             fill_entry  <= 2'd0;
+        end else if (start_flush) begin
+            entry_alloc <= QUEUE_DEPTH'(fetch_issue);
+            entry_ready <= '0;
+            head_entry  <= 2'd0;
+            head_copy   <= 2'd0;
+            tail_entry  <= fetch_issue ? 2'd1 : 2'd0;
+            fill_entry  <= 2'd0;
         end else begin
             if (fetch_issue) begin
                 entry_alloc[tail_entry] <= 1'b1;
@@ -351,7 +390,10 @@
                 entry_word[j] <= 10'd0;
             end
         end else begin
-            if (fetch_issue) begin
+            if (start_flush) begin
+                entry_word[0] <= 10'd0;
+                entry_tag[0]  <= sym_number[0];
+            end else if (fetch_issue) begin
                 entry_word[tail_entry] <= fetch_word;
                 entry_tag[tail_entry]  <= fetch_tag;
             end
@@ -365,22 +407,63 @@
         end
     end
 
-    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : gen_entry
-        logic                 entry_clk;
-        logic [WORD_BITS-1:0] data;
+    // Wait flags and forwarded lanes. A zero flag covers only the lanes that
+    // were not forwarded.
+    always_ff @(posedge clk) begin
+        if (!rst_n || restart) begin
+            entry_wait <= '0;
+            for (int j = 0; j < QUEUE_DEPTH; j++) begin
+                entry_forward[j] <= '0;
+            end
+        end else if (start_flush) begin
+            entry_wait <= QUEUE_DEPTH'(fetch_issue && first_pending);
+            for (int j = 0; j < QUEUE_DEPTH; j++) begin
+                entry_forward[j] <= '0;
+            end
+        end else begin
+            entry_wait <= entry_wait & entry_pending;
+            for (int j = 0; j < QUEUE_DEPTH; j++) begin
+                if (forward[j]) begin
+                    entry_forward[j] <= entry_forward[j] | wb_mask;
+                end
+            end
+            if (fetch_issue) begin
+                entry_wait[tail_entry]    <= fetch_pending;
+                entry_forward[tail_entry] <= '0;
+            end
+            if (clear_late) begin
+                for (int j = 0; j < QUEUE_DEPTH; j++) begin
+                    entry_forward[j] <= '0;
+                end
+            end
+        end
+    end
 
-        marapi_clock_gate u_gate (
-            .clk         (clk),
-            .enable      ((fill && fill_entry == 2'(j)) || patch[j]),
-            .test_enable (scan_en),
-            .gated_clk   (entry_clk)
-        );
+    for (genvar j = 0; j < QUEUE_DEPTH; j++) begin : gen_entry
+        for (genvar b = 0; b < TAP_BINS; b++) begin : gen_lane
+            logic                 lane_clk;
+            logic                 lane_forward;
+            logic                 lane_fill;
+            logic [LANE_BITS-1:0] data;
+
+            assign lane_forward = forward[j] && wb_mask[b];
+            assign lane_fill    = fill && fill_entry == 2'(j) && !entry_forward[j][b];
+
+            marapi_clock_gate u_gate (
+                .clk         (clk),
+                .enable      (patch[j] || lane_forward || lane_fill),
+                .test_enable (scan_en),
+                .gated_clk   (lane_clk)
+            );
+
+            always_ff @(posedge lane_clk) begin
+                data <= patch[j] ? wdata[b*LANE_BITS +: LANE_BITS]
+                      : lane_forward ? wb_data[b*LANE_BITS +: LANE_BITS]
+                      : fill_data[b*LANE_BITS +: LANE_BITS];
+            end
 
-        always_ff @(posedge entry_clk) begin
-            data <= patch[j] ? wdata : fill_data;
+            assign entry_data[j][b*LANE_BITS +: LANE_BITS] = data;
         end
-
-        assign entry_data[j] = data;
     end
 
     // ------------------------------------------------------------------------
@@ -389,28 +472,46 @@
 
     logic [WORD_BITS-1:0] head_data;
     logic [LANE_BITS-1:0] lane_data;
+    logic                 lane_forwarded;
+    logic                 head_zero;
     logic                 lane_zero;
 
     // The sequencer's admission reads the head through its own copy of the
     // head pointer, which stays clear of the buffer tree of the word select.
-    assign tap_head_valid = entry_ready[head_copy];
-    assign tap_head_word  = entry_word[head_copy];
-    assign tap_head_tag   = entry_tag[head_copy];
-    assign tap_fetch_tag  = fetch_tag;
+    assign tap_head_valid   = entry_ready[head_copy] & ~entry_wait[head_copy];
+    assign tap_head_filling = fill & (fill_entry == head_copy) & ~entry_wait[head_copy] & ~|entry_forward[head_copy];
+    assign tap_head_word    = entry_word[head_copy];
+    assign tap_head_tag     = entry_tag[head_copy];
+    assign tap_fetch_tag    = fetch_tag;
+
+    // A numbered start bin at the head of S0 flushes the queue when the
+    // queue holds another symbol.
+    assign start_flush = start_head & fetch_active & ~restart
+                       & ((fetch_tag != sym_number[0])
+                          | (entry_alloc[head_copy] & ((entry_tag[head_copy] != sym_number[0])
+                                                       | (entry_word[head_copy] != 10'd0))));
 
     always_comb begin
-        head_data = entry_data[head_entry];
-        lane_data = '0;
+        head_data      = entry_data[head_entry];
+        lane_data      = '0;
+        lane_forwarded = 1'b0;
         for (int b = 0; b < TAP_BINS; b++) begin
             if (s1_tap_lane == 2'(b)) begin
-                lane_data = head_data[b*LANE_BITS +: LANE_BITS];
+                lane_data      = head_data[b*LANE_BITS +: LANE_BITS];
+                lane_forwarded = entry_forward[head_entry][b];
             end
         end
+        if (!entry_ready[head_entry]) begin
+            lane_data = fill_data[LANE_BITS-1:0];
+        end
     end
 
-    // The start bin of a clearing symbol and the bin after it enter S1
-    // before the queue entries are marked, so both are zeroed here.
-    assign lane_zero = s1_pass | s1_clear | clear_late | entry_zero[head_entry] | ~entry_ready[head_entry];
+    // A start bin admitted while its word is being filled takes lane 0 from
+    // the read data. The start bin of a clearing symbol and the bin after
+    // it enter S1 before the queue entries are marked, so both are zeroed
+    // here.
+    assign head_zero = entry_ready[head_entry] ? (entry_zero[head_entry] & ~lane_forwarded) : (~fill | fill_zero);
+    assign lane_zero = s1_pass | s1_clear | clear_late | head_zero;
     assign w_sel     = lane_zero ? '0 : lane_data;
 
     // ------------------------------------------------------------------------
@@ -713,17 +814,23 @@
     // Holds
     // ------------------------------------------------------------------------
 
-    // A filter read or a host write waits while its word has a write-back
-    // to come.
+    // A host write waits while its word has a write-back to come. A filter
+    // read waits only for write-backs that have left the updater and are
+    // not yet performed, because later ones are forwarded into its entry.
     always_comb begin
-        fetch_held = wb_valid && wb_word == fetch_word;
-        host_held  = wb_valid && wb_word == host_word;
+        fetch_held    = wb_valid && wb_word == fetch_word;
+        first_held    = wb_valid && wb_word == 10'd0;
+        host_held     = wb_valid && wb_word == host_word;
+        fetch_pending = 1'b0;
+        first_pending = 1'b0;
         for (int n = 0; n < INFLIGHT; n++) begin
-            fetch_held = fetch_held || (inflight_valid[n] && inflight_word[10*n +: 10] == fetch_word);
-            host_held  = host_held || (inflight_valid[n] && inflight_word[10*n +: 10] == host_word);
+            fetch_pending = fetch_pending || (inflight_valid[n] && inflight_word[10*n +: 10] == fetch_word);
+            first_pending = first_pending || (inflight_valid[n] && inflight_word[10*n +: 10] == 10'd0);
+            host_held     = host_held || (inflight_valid[n] && inflight_word[10*n +: 10] == host_word);
         end
         for (int j = 0; j < WB_DEPTH; j++) begin
             fetch_held = fetch_held || (wbq_valid[j] && wbq_word[j] == fetch_word);
+            first_held = first_held || (wbq_valid[j] && wbq_word[j] == 10'd0);
             host_held  = host_held || (wbq_valid[j] && wbq_word[j] == host_word);
         end
     end
@@ -736,7 +843,9 @@
     // a read-modify-write), else the prefetcher, else the host read. A full
     // write gives way to the prefetcher while it is alone in the queue. At
     // B = 2 the write-backs walk the macros in step with the prefetcher, and
-    // always losing would hold it to one word every two cycles. The
+    // always losing would hold it to one word every two cycles. A lone
+    // read-modify-write also gives way to the read of word 0 at a flush,
+    // which the waiting start bin needs at once. The
     // write of a read-modify-write is loaded when its read data arrives, and
     // the macro stays locked from its read to that moment. A host access
     // starts only while no read-modify-write of the write-back queue is
@@ -747,8 +856,8 @@
         for (int i = 0; i < TAPS; i++) begin
             lock[i]           = (wb_rmw && wb_macro == 2'(i)) || (host_rmw && host_macro == 2'(i));
             wb_here[i]        = wb_ready && wb_macro == 2'(i) && !lock[i];
-            fetch_here[i]     = fetch_want && fetch_macro == 2'(i) && !lock[i];
-            wb_first[i]       = wb_here[i] && (!wb_full || wb_backlog || !fetch_here[i]);
+            fetch_here[i]     = fetch_want && issue_macro == 2'(i) && !lock[i];
+            wb_first[i]       = wb_here[i] && (!(wb_full || start_flush) || wb_backlog || !fetch_here[i]);
             grant_wb_write[i] = wb_first[i] && wb_full;
             grant_wb_read[i]  = wb_first[i] && !wb_full;
             grant_fetch[i]    = fetch_here[i] && !wb_first[i];
@@ -793,13 +902,13 @@
                 ctrl_wb[i]    <= grant_wb_write[i] || grant_wb_read[i];
                 ctrl_host[i]  <= grant_host[i];
                 if (grant_fetch[i]) begin
-                    ctrl_address[i] <= fetch_address;
+                    ctrl_address[i] <= issue_address;
                 end else if (grant_host[i]) begin
                     ctrl_address[i] <= host_address;
                 end else if (wb_here[i]) begin
                     ctrl_address[i] <= wbq_address[wbq_head];
                 end
-            end else if ((ctrl_fetch[i] && restart) || (ctrl_host[i] && host_abort) || ((ctrl_we[i] || ctrl_wb[i]) && clear_late)) begin
+            end else if ((ctrl_fetch[i] && (restart || start_flush)) || (ctrl_host[i] && host_abort) || ((ctrl_we[i] || ctrl_wb[i]) && clear_late)) begin
                 ctrl_ce[i] <= 1'b0;
             end
         end
@@ -811,7 +920,7 @@
             pend_wb    <= '0;
             pend_host  <= '0;
         end else begin
-            pend_fetch <= read_now & ctrl_fetch & {TAPS{~restart}};
+            pend_fetch <= read_now & ctrl_fetch & {TAPS{~restart & ~start_flush}};
             pend_wb    <= read_now & ctrl_wb & {TAPS{~clear_late}};
             pend_host  <= read_now & ctrl_host & {TAPS{~host_abort}};
         end
@@ -928,7 +1037,7 @@
     end
 
     a_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
-        fetch_issue |-> !entry_alloc[tail_entry]);
+        fetch_issue && !start_flush |-> !entry_alloc[tail_entry]);
 
     a_fill_in_order : assert property (@(posedge clk) disable iff (!rst_n)
         fill |-> $onehot(pend_fetch) && entry_alloc[fill_entry] && !entry_ready[fill_entry]);
@@ -946,6 +1055,10 @@
         pop_now && !restart |-> s1_load && tap_head_valid
                                       && tap_head_word == s1_tap_word && tap_head_tag == s1_symbol[0]);
 
+    a_start_word_present : assert property (@(posedge clk) disable iff (!rst_n)
+        start_now && !restart |-> (tap_head_valid || tap_head_filling)
+                                  && tap_head_word == 10'd0 && tap_head_tag == sym_number[0]);
+
     a_start_on_fetch_symbol : assert property (@(posedge clk) disable iff (!rst_n)
         start_now && !restart |-> fetch_active && !fetch_known_now && sym_number[0] == fetch_tag);
 
