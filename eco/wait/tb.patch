--- a/tb/marapi_ec_tb.sv
+++ b/tb/marapi_ec_tb.sv
@@ -11,14 +11,15 @@
   // ==========================================================================
 
   localparam int RX_DEPTH  = 16384;
-  localparam int TX_DEPTH  = 16384;
+  localparam int TX_DEPTH  = 32768;
   localparam int ACT_DEPTH = 2048;
 
-  localparam int GATE_NONE = 0;
-  localparam int GATE_RX   = 1;
-  localparam int GATE_TX   = 2;
-  localparam int GATE_OUT  = 3;
-  localparam int GATE_ACT  = 4;
+  localparam int GATE_NONE  = 0;
+  localparam int GATE_RX    = 1;
+  localparam int GATE_TX    = 2;
+  localparam int GATE_OUT   = 3;
+  localparam int GATE_ACT   = 4;
+  localparam int GATE_DELAY = 5;
 
   localparam int KIND_WRITE = 1;
   localparam int KIND_READ  = 2;
@@ -33,6 +34,7 @@
 
   localparam int FIGURE_WORKLOAD = 1;
   localparam int FIGURE_STALL    = 2;
+  localparam int FIGURE_SYMBOLS  = 4;
 
   localparam int READY_HIGH   = 0;
   localparam int READY_PULSES = 1;
@@ -45,11 +47,13 @@
   // Limits
   localparam int RATE_MIN      = 1000;
   localparam int LATENCY_LIMIT = 8;
+  localparam int WAIT_AFTER    = 12;
 
   localparam int NBINS_ADDRESS = 'h003;
   localparam int NBINS_MIN     = 24;
   localparam int NBINS_RESET   = 1920;
   localparam int SYMBOL_DEPTH  = 4096;
+  localparam int WORD_DEPTH    = 1024;
 
   logic [159:0] rx_vector  [0:RX_DEPTH-1];
   logic [79:0]  tx_vector  [0:TX_DEPTH-1];
@@ -160,6 +164,8 @@
   longint      rx_cycle [0:RX_DEPTH-1];
   bit          rx_tx_done [0:RX_DEPTH-1];
   int          rx_symbol [0:RX_DEPTH-1];
+  int          rx_depends [0:RX_DEPTH-1];
+  longint      out_cycle [0:RX_DEPTH-1];
 
   // Last acknowledged NBINS, 1920 from a configuration reset on. Until the reload the core may still
   // hold a smaller value, which can only make a transmit symbol count as complete later.
@@ -205,12 +211,13 @@
 
   function automatic bit gate_open(int kind, int threshold);
     case (kind)
-      GATE_NONE: return 1'b1;
-      GATE_RX:   return rx_done >= threshold;
-      GATE_TX:   return tx_done >= threshold;
-      GATE_OUT:  return out_done >= threshold;
-      GATE_ACT:  return act_index >= threshold;
-      default:   return 1'b0;
+      GATE_NONE:  return 1'b1;
+      GATE_RX:    return rx_done >= threshold;
+      GATE_TX:    return tx_done >= threshold;
+      GATE_OUT:   return out_done >= threshold;
+      GATE_ACT:   return act_index >= threshold;
+      GATE_DELAY: return rx_done > 0 && core_cycle - rx_cycle[rx_done - 1] >= longint'(threshold);
+      default:    return 1'b0;
     endcase
   endfunction
 
@@ -359,6 +366,24 @@
   int          tx_starts;
   int          tx_symbol_beats;
   int          rx_numbered;
+  int          rx_bin;
+  longint      wait_end;
+  int          wait_source;
+  int          word_bin [0:WORD_DEPTH-1];
+  int          word_symbol [0:WORD_DEPTH-1];
+  int          wait_bins;
+  int          wait_max;
+  int          late_waits;
+  int          shown_number;
+  longint      shown_start;
+  longint      shown_previous;
+  int          shown_bins;
+  int          shown_held;
+  int          shown_waits;
+  int          shown_latency;
+  int          shown_wait;
+  longint      shown_second;
+  longint      shown_last;
 
   initial begin
     core_random = 32'h9E3779B9 ^ (run_seed() * 32'h01000193);
@@ -393,6 +418,15 @@
     tx_starts = 0;
     tx_symbol_beats = 0;
     rx_numbered = 0;
+    rx_bin = 0;
+    wait_bins = 0;
+    wait_max = 0;
+    late_waits = 0;
+    shown_number = -1;
+    shown_start = 0;
+    shown_previous = 0;
+    shown_bins = 0;
+    forget_words();
     core_cycle = 0;
     core_sample_time = 0.0;
     core_sample_period = period_ns;
@@ -454,6 +488,55 @@
     endcase
   endfunction
 
+  // --------------------------------------------------------------------------
+  // Wait exception of the latency limit
+  // --------------------------------------------------------------------------
+
+  // After a train symbol cut short, a bin can read a tap word that an earlier symbol is still
+  // adapting. It then waits for that update and leaves at most WAIT_AFTER cycles after the
+  // adapting bin has left. Each receive bin depends on the latest bin marked as adapting its tap
+  // word, when that bin is of an earlier symbol. wait_end is the latest output cycle of such a
+  // bin plus WAIT_AFTER, taken over this bin and every receive bin before it, because the bins
+  // behind a waiting bin queue up. A bin transferred at cycle t is inside the exception when
+  // wait_end > t + LATENCY_LIMIT and must then leave by wait_end. Every other bin is held to
+  // LATENCY_LIMIT. The generator places its boundary case from WAIT_AFTER, so both carry the
+  // same value.
+
+  // No bin is inside the exception until a dependency is found
+  function automatic void forget_words();
+    wait_end = 0;
+    wait_source = -1;
+    for (int word = 0; word < WORD_DEPTH; word++)
+      word_symbol[word] = -1;
+  endfunction
+
+  // Receive record that the bin just transferred waits for, or -1
+  function automatic int receive_depends(bit adapts);
+    int word;
+    int depends;
+    word = taps > 0 ? rx_bin / (256 / (28 * taps)) : 0;
+    depends = -1;
+    if (symbol_number >= 0 && rx_bin < NBINS_RESET && word < WORD_DEPTH) begin
+      if (word_symbol[word] >= 0 && word_symbol[word] < symbol_number)
+        depends = word_bin[word];
+      if (adapts) begin
+        word_bin[word] = rx_index - 1;
+        word_symbol[word] = symbol_number;
+      end
+    end
+    return depends;
+  endfunction
+
+  // A record held by GATE_DELAY must be transferred exactly that many cycles after the receive
+  // transfer before it, so that the planned spacing of a cut symbol is the one the block sees.
+  function automatic void check_delay(logic [159:0] record);
+    for (int slot = 0; slot < 2; slot++)
+      if (int'(record[112 + 4 * slot +: 4]) == GATE_DELAY && rx_index >= 2 &&
+          core_cycle != rx_cycle[rx_index - 2] + longint'(record[128 + 16 * slot +: 16]))
+        fail($sformatf("receive record %0d transferred %0d cycles after the one before, planned %0d",
+                       rx_index - 1, core_cycle - rx_cycle[rx_index - 2], record[128 + 16 * slot +: 16]));
+  endfunction
+
   task automatic core_step();
     bit ready;
     bit out_fire;
@@ -485,6 +568,7 @@
         rx_numbered = 0;
         symbol_tx_done = 1'b0;
         symbol_number = -1;
+        forget_words();
       end
       // Offer beats, which must not be taken
       rx_busy = 1'b0;
@@ -549,6 +633,7 @@
       rx_index++;
       rx_busy = 1'b0;
       last_progress = core_cycle;
+      check_delay(rx_vector[rx_index - 1]);
     end
 
     // Transmit stream
@@ -595,9 +680,12 @@
         symbol_number = tx_starts > 0 ? rx_numbered : -1;
         symbol_tx_done = symbol_number >= 0 && symbol_number < tx_starts && symbol_number < SYMBOL_DEPTH &&
                          tx_complete[symbol_number] >= 0 && tx_complete[symbol_number] < core_cycle;
-      end
+        rx_bin = 0;
+      end else
+        rx_bin++;
       rx_tx_done[rx_index - 1] = symbol_tx_done;
       rx_symbol[rx_index - 1] = symbol_number;
+      rx_depends[rx_index - 1] = receive_depends(rx_vector[rx_index - 1][98]);
     end
     if (rx_fire && rx_tuser[0] && tx_starts > 0)
       rx_numbered++;
@@ -636,6 +724,9 @@
   task automatic check_output();
     logic [159:0] record;
     int latency;
+    int limit;
+    bit waits;
+    string exception;
     if (out_index >= rx_count) begin
       fail($sformatf("extra output %h/%b", out_tdata, out_tuser));
       return;
@@ -654,21 +745,54 @@
     // transfer to its output transfer, and its transmit symbol (the one with its symbol number) was
     // complete at an earlier edge than its receive start beat. A transmit symbol is complete once
     // NBINS of its beats have been transferred, NBINS as known at its start beat, or once the next
-    // transmit start beat has been transferred.
+    // transmit start beat has been transferred. Inside the wait exception the bin must leave by wait_end.
+    if (out_tuser[0]) begin
+      show_symbol();
+      shown_number = rx_symbol[out_index];
+      shown_start = rx_cycle[out_index];
+    end
     latency = int'(core_cycle - rx_cycle[out_index]);
+    out_cycle[out_index] = core_cycle;
+    if (rx_depends[out_index] >= 0 && out_cycle[rx_depends[out_index]] + longint'(WAIT_AFTER) > wait_end) begin
+      wait_end = out_cycle[rx_depends[out_index]] + longint'(WAIT_AFTER);
+      wait_source = rx_depends[out_index];
+    end
+    waits = wait_end > rx_cycle[out_index] + longint'(LATENCY_LIMIT);
+    limit = waits ? int'(wait_end - rx_cycle[out_index]) : LATENCY_LIMIT;
+    if (waits)
+      exception = $sformatf("inside the wait exception after output %0d", wait_source);
+    else
+      exception = "outside the wait exception";
     if (rx_tx_done[out_index] && ready_low_cycle < rx_cycle[out_index]) begin
-      latency_bins++;
-      if (latency > latency_max)
-        latency_max = latency;
-      if (latency > LATENCY_LIMIT) begin
+      if (waits) begin
+        wait_bins++;
+        if (latency > wait_max)
+          wait_max = latency;
+      end else begin
+        latency_bins++;
+        if (latency > latency_max)
+          latency_max = latency;
+      end
+      shown_held++;
+      shown_waits += int'(waits);
+      if (waits && latency > shown_wait)
+        shown_wait = latency;
+      if (!waits && latency > shown_latency)
+        shown_latency = latency;
+      if (latency > limit) begin
         late_bins++;
-        $display("LATE output %0d symbol %0d bin %0d latency %0d",
-                 out_index, rx_symbol[out_index], out_bin, latency);
-        if (late_bins == 1)
-          fail($sformatf("output %0d (symbol %0d, bin %0d) left %0d cycles after its receive transfer, limit %0d",
-                         out_index, rx_symbol[out_index], out_bin, latency, LATENCY_LIMIT));
+        late_waits += int'(waits);
+        $display("LATE output %0d symbol %0d bin %0d latency %0d limit %0d, %s",
+                 out_index, rx_symbol[out_index], out_bin, latency, limit, exception);
+        if (waits ? late_waits == 1 : late_bins - late_waits == 1)
+          fail($sformatf("output %0d (symbol %0d, bin %0d) left %0d cycles after its receive transfer, limit %0d, %s",
+                         out_index, rx_symbol[out_index], out_bin, latency, limit, exception));
       end
     end
+    if (out_bin == 1)
+      shown_second = rx_cycle[out_index];
+    shown_last = rx_cycle[out_index];
+    shown_bins++;
     if (out_tuser[0]) begin
       close_symbol();
       symbol_first = core_cycle;
@@ -693,6 +817,21 @@
     symbol_bins = 0;
   endfunction
 
+  // Receive cycles of the symbol that ends here, from its start beat, and its largest latencies
+  function automatic void show_symbol();
+    if (figures[2] && shown_bins > 0)
+      $display("SYMBOL %0d start %0d after %0d bins %0d second %0d last %0d held %0d inside %0d latency %0d wait %0d",
+               shown_number, shown_start, shown_start - shown_previous, shown_bins,
+               shown_bins > 1 ? shown_second - shown_start : 0, shown_last - shown_start, shown_held, shown_waits,
+               shown_latency, shown_wait);
+    shown_previous = shown_start;
+    shown_bins = 0;
+    shown_held = 0;
+    shown_waits = 0;
+    shown_latency = 0;
+    shown_wait = 0;
+  endfunction
+
   // ==========================================================================
   // Register port side: actions and resets
   // ==========================================================================
@@ -940,6 +1079,7 @@
       return;
     finished = 1'b1;
     close_symbol();
+    show_symbol();
     if (figures[0] && symbols_measured == 0)
       fail("workload run measured no symbol");
     first_outcome = 0;
@@ -952,13 +1092,15 @@
       fail("no output bin was held to the latency limit");
     else
       $display("FIGURE latency_cycles %0d", latency_max);
+    $display("FIGURE wait_latency_cycles %0d", wait_max);
     if (figures[0])
       $display("FIGURE bins_per_kcycle %0d", throughput_min);
     if (figures[1])
       $display("FIGURE stall_accept_bins %0d", stall_accept_max);
     $display("%s: %0d outputs, %0d transmit beats, %0d actions, %0d core cycles, %0d errors",
              test_name, out_index, tx_index, act_index - 1, core_cycle, errors);
-    $display("%s: %0d bins held to the latency limit, %0d late", test_name, latency_bins, late_bins);
+    $display("%s: %0d bins held to the latency limit, %0d inside the wait exception, %0d late (%0d inside)",
+             test_name, latency_bins, wait_bins, late_bins, late_waits);
     $display("%s: outcomes of requests that meet: %0d first, %0d second", test_name, first_outcome, second_outcome);
     if (errors == 0 && out_index == rx_count && act_index == act_count)
       $display("BENCH PASS");
