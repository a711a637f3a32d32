--- a/tb/marapi_ec_tb.sv
+++ b/tb/marapi_ec_tb.sv
@@ -42,10 +42,15 @@
   localparam int MAX_ERRORS   = 12;
   localparam int IDLE_LIMIT   = 15000;
 
-  // Workload limits
+  // Limits
   localparam int RATE_MIN      = 1000;
   localparam int LATENCY_LIMIT = 8;
 
+  localparam int NBINS_ADDRESS = 'h003;
+  localparam int NBINS_MIN     = 24;
+  localparam int NBINS_RESET   = 1920;
+  localparam int SYMBOL_DEPTH  = 4096;
+
   logic [159:0] rx_vector  [0:RX_DEPTH-1];
   logic [79:0]  tx_vector  [0:TX_DEPTH-1];
   logic [319:0] act_vector [0:ACT_DEPTH-1];
@@ -153,6 +158,12 @@
 
   byte         choice [0:255];
   longint      rx_cycle [0:RX_DEPTH-1];
+  bit          rx_tx_done [0:RX_DEPTH-1];
+  int          rx_symbol [0:RX_DEPTH-1];
+
+  // Last acknowledged NBINS, 1920 from a configuration reset on. Until the reload the core may still
+  // hold a smaller value, which can only make a transmit symbol count as complete later.
+  int          nbins_loaded;
 
   // Reset sequencing between the register-port and core processes
   bit          reset_busy;
@@ -329,6 +340,13 @@
   int          stall_tx;
   int          stall_accept_max;
   int          latency_max;
+  int          latency_bins;
+  int          late_bins;
+  longint      ready_low_cycle;
+  bit          symbol_tx_done;
+  int          symbol_number;
+  int          tx_symbol_nbins;
+  longint      tx_complete [0:SYMBOL_DEPTH-1];
   int          ready_segment;
   int          ready_pattern;
   int          ready_count;
@@ -357,6 +375,12 @@
     stall_tx = 0;
     stall_accept_max = 0;
     latency_max = 0;
+    latency_bins = 0;
+    late_bins = 0;
+    ready_low_cycle = 0;
+    symbol_tx_done = 1'b0;
+    symbol_number = -1;
+    tx_symbol_nbins = NBINS_RESET;
     ready_segment = 0;
     ready_pattern = 0;
     ready_count = 0;
@@ -459,6 +483,8 @@
         tx_starts = 0;
         tx_symbol_beats = 0;
         rx_numbered = 0;
+        symbol_tx_done = 1'b0;
+        symbol_number = -1;
       end
       // Offer beats, which must not be taken
       rx_busy = 1'b0;
@@ -500,6 +526,8 @@
     out_held_data = out_tdata;
     out_held_user = out_tuser;
     out_tready = ready;
+    if (!ready)
+      ready_low_cycle = core_cycle;
     if (out_fire)
       check_output();
 
@@ -545,14 +573,32 @@
     // Transmit symbol j waits for receive symbol j - 1; only the two-entry input buffer fills before
     if (tx_fire) begin
       if (tx_tuser) begin
+        if (tx_starts > 0 && tx_starts <= SYMBOL_DEPTH && tx_complete[tx_starts - 1] < 0)
+          tx_complete[tx_starts - 1] = core_cycle;
         tx_starts++;
         tx_symbol_beats = 0;
+        tx_symbol_nbins = nbins_loaded;
+        if (tx_starts <= SYMBOL_DEPTH)
+          tx_complete[tx_starts - 1] = -1;
       end
       tx_symbol_beats++;
+      if (tx_starts > 0 && tx_starts <= SYMBOL_DEPTH && tx_symbol_beats == tx_symbol_nbins)
+        tx_complete[tx_starts - 1] = core_cycle;
       if (tx_starts > rx_numbered + 1 && tx_symbol_beats > 2)
         fail($sformatf("transmit symbol %0d taken past the input buffer before receive symbol %0d started",
                        tx_starts - 1, tx_starts - 2));
     end
+
+    // Symbol number of each receive bin, and whether its transmit symbol was complete before the start beat
+    if (rx_fire) begin
+      if (rx_tuser[0]) begin
+        symbol_number = tx_starts > 0 ? rx_numbered : -1;
+        symbol_tx_done = symbol_number >= 0 && symbol_number < tx_starts && symbol_number < SYMBOL_DEPTH &&
+                         tx_complete[symbol_number] >= 0 && tx_complete[symbol_number] < core_cycle;
+      end
+      rx_tx_done[rx_index - 1] = symbol_tx_done;
+      rx_symbol[rx_index - 1] = symbol_number;
+    end
     if (rx_fire && rx_tuser[0] && tx_starts > 0)
       rx_numbered++;
 
@@ -604,12 +650,25 @@
                                                            choice[int'(record[111:104])], record[111:104]),
                      out_tdata, out_tuser));
 
+    // A bin is held to the latency limit when out_tready was high at every edge from its receive
+    // transfer to its output transfer, and its transmit symbol (the one with its symbol number) was
+    // complete at an earlier edge than its receive start beat. A transmit symbol is complete once
+    // NBINS of its beats have been transferred, NBINS as known at its start beat, or once the next
+    // transmit start beat has been transferred.
     latency = int'(core_cycle - rx_cycle[out_index]);
-    if (latency > latency_max)
-      latency_max = latency;
-    if (figures[0] && latency > LATENCY_LIMIT)
-      fail($sformatf("output %0d (bin %0d) left %0d cycles after its receive transfer, limit %0d",
-                     out_index, out_bin, latency, LATENCY_LIMIT));
+    if (rx_tx_done[out_index] && ready_low_cycle < rx_cycle[out_index]) begin
+      latency_bins++;
+      if (latency > latency_max)
+        latency_max = latency;
+      if (latency > LATENCY_LIMIT) begin
+        late_bins++;
+        $display("LATE output %0d symbol %0d bin %0d latency %0d",
+                 out_index, rx_symbol[out_index], out_bin, latency);
+        if (late_bins == 1)
+          fail($sformatf("output %0d (symbol %0d, bin %0d) left %0d cycles after its receive transfer, limit %0d",
+                         out_index, rx_symbol[out_index], out_bin, latency, LATENCY_LIMIT));
+      end
+    end
     if (out_tuser[0]) begin
       close_symbol();
       symbol_first = core_cycle;
@@ -660,6 +719,7 @@
     hold_request = 1'b0;
     ack_before = 1'b0;
     after_config_reset = 0;
+    nbins_loaded = NBINS_RESET;
     idle_gap = 0;
     cfg_cycle = 0;
     cfg_sample_time = 0.0;
@@ -759,9 +819,10 @@
     if (cfg_ack && !access_open)
       fail("cfg_ack without a request");
     ack_before = cfg_ack;
-    if (!rst_cfg_n)
+    if (!rst_cfg_n) begin
       after_config_reset = 2;
-    else if (after_config_reset > 0)
+      nbins_loaded = NBINS_RESET;
+    end else if (after_config_reset > 0)
       after_config_reset--;
 
     // The host ends its request in the cycle after the acknowledge
@@ -784,6 +845,10 @@
         fail($sformatf("address %h (action %0d) acknowledged after %0d clk_cfg cycles, limit %0d",
                        action[105:96], act_index, cfg_cycle - request_cycle, action[319:304]));
       check_access();
+      if (int'(action[111:108]) == KIND_WRITE && int'(action[105:96]) == NBINS_ADDRESS) begin
+        nbins_loaded = int'(action[10:0]);
+        nbins_loaded = nbins_loaded < NBINS_MIN ? NBINS_MIN : nbins_loaded > NBINS_RESET ? NBINS_RESET : nbins_loaded;
+      end
       access_open = 1'b0;
       access_resolved = 1'b1;
       hold_request = 1'b1;
@@ -883,14 +948,17 @@
       first_outcome += int'(choice[group_id] == 1);
       second_outcome += int'(choice[group_id] == 2);
     end
-    if (figures[0]) begin
-      $display("FIGURE bins_per_kcycle %0d", throughput_min);
+    if (latency_bins == 0)
+      fail("no output bin was held to the latency limit");
+    else
       $display("FIGURE latency_cycles %0d", latency_max);
-    end
+    if (figures[0])
+      $display("FIGURE bins_per_kcycle %0d", throughput_min);
     if (figures[1])
       $display("FIGURE stall_accept_bins %0d", stall_accept_max);
     $display("%s: %0d outputs, %0d transmit beats, %0d actions, %0d core cycles, %0d errors",
              test_name, out_index, tx_index, act_index - 1, core_cycle, errors);
+    $display("%s: %0d bins held to the latency limit, %0d late", test_name, latency_bins, late_bins);
     $display("%s: outcomes of requests that meet: %0d first, %0d second", test_name, first_outcome, second_outcome);
     if (errors == 0 && out_index == rx_count && act_index == act_count)
       $display("BENCH PASS");
