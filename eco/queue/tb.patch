--- a/tb/marapi_ec_tb.sv
+++ b/tb/marapi_ec_tb.sv
@@ -4,22 +4,24 @@
 
 `timescale 1ns/1ps
 
-module marapi_ec_tb;
+module marapi_ec_tb #(
+  parameter int TAPS      = 3,
+  parameter int RX_DEPTH  = 16384,
+  parameter int TX_DEPTH  = 32768,
+  parameter int ACT_DEPTH = 2048
+);
 
   // ==========================================================================
   // Vector layout (written by model/generate.py)
   // ==========================================================================
 
-  localparam int RX_DEPTH  = 16384;
-  localparam int TX_DEPTH  = 32768;
-  localparam int ACT_DEPTH = 2048;
-
   localparam int GATE_NONE  = 0;
   localparam int GATE_RX    = 1;
   localparam int GATE_TX    = 2;
   localparam int GATE_OUT   = 3;
   localparam int GATE_ACT   = 4;
   localparam int GATE_DELAY = 5;
+  localparam int GATE_GAP   = 6;
 
   localparam int KIND_WRITE = 1;
   localparam int KIND_READ  = 2;
@@ -52,12 +54,14 @@
   localparam int NBINS_ADDRESS = 'h003;
   localparam int NBINS_MIN     = 24;
   localparam int NBINS_RESET   = 1920;
-  localparam int SYMBOL_DEPTH  = 4096;
+  localparam int SYMBOL_DEPTH  = TX_DEPTH / 8;
   localparam int WORD_DEPTH    = 1024;
 
-  logic [159:0] rx_vector  [0:RX_DEPTH-1];
-  logic [79:0]  tx_vector  [0:TX_DEPTH-1];
-  logic [319:0] act_vector [0:ACT_DEPTH-1];
+  // Counts, gate thresholds and reset jumps keep their upper 16 bits past the original fields,
+  // because long runs need them.
+  logic [191:0] rx_vector  [0:RX_DEPTH-1];
+  logic [111:0] tx_vector  [0:TX_DEPTH-1];
+  logic [383:0] act_vector [0:ACT_DEPTH-1];
 
   // ==========================================================================
   // Design under test
@@ -216,11 +220,24 @@
       GATE_TX:    return tx_done >= threshold;
       GATE_OUT:   return out_done >= threshold;
       GATE_ACT:   return act_index >= threshold;
-      GATE_DELAY: return rx_done > 0 && core_cycle - rx_cycle[rx_done - 1] >= longint'(threshold);
+      GATE_DELAY,
+      GATE_GAP:   return rx_done > 0 && core_cycle - rx_cycle[rx_done - 1] >= longint'(threshold);
       default:    return 1'b0;
     endcase
   endfunction
 
+  function automatic int rx_threshold(logic [191:0] record, int slot);
+    return int'({record[160 + 16 * slot +: 16], record[128 + 16 * slot +: 16]});
+  endfunction
+
+  function automatic int tx_threshold(logic [111:0] beat, int slot);
+    return int'({beat[80 + 16 * slot +: 16], beat[48 + 16 * slot +: 16]});
+  endfunction
+
+  function automatic int act_threshold(logic [383:0] record, int slot);
+    return int'({record[352 + 16 * slot +: 16], record[256 + 16 * slot +: 16]});
+  endfunction
+
   // Either of two values, and the same choice for every record of a group
   function automatic bit agrees(logic [31:0] got, logic [31:0] expected, logic [31:0] other,
                                  logic [31:0] mask, int group_id);
@@ -285,9 +302,9 @@
     $readmemh($sformatf("%s/%s.rx.hex", cases, test_name), rx_vector);
     $readmemh($sformatf("%s/%s.tx.hex", cases, test_name), tx_vector);
     $readmemh($sformatf("%s/%s.act.hex", cases, test_name), act_vector);
-    rx_count = int'(act_vector[0][15:0]);
-    tx_count = int'(act_vector[0][31:16]);
-    act_count = int'(act_vector[0][47:32]);
+    rx_count = int'({act_vector[0][175:160], act_vector[0][15:0]});
+    tx_count = int'({act_vector[0][191:176], act_vector[0][31:16]});
+    act_count = int'({act_vector[0][207:192], act_vector[0][47:32]});
     taps = int'(act_vector[0][63:48]);
     figures = int'(act_vector[0][79:64]);
     rx_density = int'(act_vector[0][95:80]);
@@ -296,6 +313,8 @@
     cycle_budget = 3 * longint'(act_vector[0][159:128]) + 20000;
     if (act_count < 1 || rx_count > RX_DEPTH || tx_count > TX_DEPTH || act_count > ACT_DEPTH)
       fail($sformatf("vectors of test %s are missing or too large", test_name));
+    if (act_count >= 1 && taps != TAPS)
+      fail($sformatf("vectors of test %s are made for T = %0d, the block has T = %0d", test_name, taps, TAPS));
 
     rx_index = 0;
     tx_index = 0;
@@ -529,7 +548,8 @@
 
   // A record held by GATE_DELAY must be transferred exactly that many cycles after the receive
   // transfer before it, so that the planned spacing of a cut symbol is the one the block sees.
-  function automatic void check_delay(logic [159:0] record);
+  // GATE_GAP waits in the same way without this check, for random traffic that the block may hold.
+  function automatic void check_delay(logic [191:0] record);
     for (int slot = 0; slot < 2; slot++)
       if (int'(record[112 + 4 * slot +: 4]) == GATE_DELAY && rx_index >= 2 &&
           core_cycle != rx_cycle[rx_index - 2] + longint'(record[128 + 16 * slot +: 16]))
@@ -542,8 +562,8 @@
     bit out_fire;
     bit rx_fire;
     bit tx_fire;
-    logic [159:0] record;
-    logic [79:0]  beat;
+    logic [191:0] record;
+    logic [111:0] beat;
 
     rx_done = rx_index;
     tx_done = tx_index;
@@ -618,8 +638,8 @@
     // Receive stream
     if (!rx_busy && rx_index < rx_count) begin
       record = rx_vector[rx_index];
-      if (gate_open(int'(record[115:112]), int'(record[143:128])) &&
-          gate_open(int'(record[119:116]), int'(record[159:144])) &&
+      if (gate_open(int'(record[115:112]), rx_threshold(record, 0)) &&
+          gate_open(int'(record[119:116]), rx_threshold(record, 1)) &&
           int'(next_random(core_random) % 256) < rx_density + 1) begin
         rx_busy = 1'b1;
         rx_tdata = record[31:0];
@@ -639,8 +659,8 @@
     // Transmit stream
     if (!tx_busy && tx_index < tx_count) begin
       beat = tx_vector[tx_index];
-      if (gate_open(int'(beat[35:32]), int'(beat[63:48])) &&
-          gate_open(int'(beat[39:36]), int'(beat[79:64])) &&
+      if (gate_open(int'(beat[35:32]), tx_threshold(beat, 0)) &&
+          gate_open(int'(beat[39:36]), tx_threshold(beat, 1)) &&
           int'(next_random(core_random) % 256) < tx_density + 1) begin
         tx_busy = 1'b1;
         tx_tdata = beat[19:0];
@@ -722,7 +742,7 @@
   endtask
 
   task automatic check_output();
-    logic [159:0] record;
+    logic [191:0] record;
     int latency;
     int limit;
     bit waits;
@@ -839,7 +859,7 @@
   typedef enum int {ACTION_IDLE, ACTION_ACCESS, ACTION_WAIT, ACTION_RESET} action_state_t;
 
   action_state_t action_state;
-  logic [319:0]  action;
+  logic [383:0]  action;
   int unsigned   cfg_random;
   bit            access_open;
   bit            access_resolved;
@@ -886,7 +906,7 @@
     return delay;
   endfunction
 
-  task automatic start_reset(logic [319:0] record, real base_ns);
+  task automatic start_reset(logic [383:0] record, real base_ns);
     int  which;
     real core_at;
     real config_at;
@@ -899,8 +919,8 @@
         fork
           if (which[0]) begin
             #(core_at);
-            jump_rx = int'(record[223:208]);
-            jump_tx = int'(record[239:224]);
+            jump_rx = int'({record[335:320], record[223:208]});
+            jump_tx = int'({record[351:336], record[239:224]});
             core_jump = 1'b1;
             rst_core_n = 1'b0;
             #(clear_of_sampling(real'(record[159:144]) / 1000.0));
@@ -1015,8 +1035,8 @@
       return;
     end
     action = act_vector[act_index];
-    if (!gate_open(int'(action[243:240]), int'(action[271:256])) ||
-        !gate_open(int'(action[247:244]), int'(action[287:272])))
+    if (!gate_open(int'(action[243:240]), act_threshold(action, 0)) ||
+        !gate_open(int'(action[247:244]), act_threshold(action, 1)))
       return;
     kind = int'(action[111:108]);
     case (kind)
