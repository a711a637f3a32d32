diff --git a/rtl/marapi_bin_sequencer.sv b/rtl/marapi_bin_sequencer.sv
index e58114a..070dafd 100644
--- a/rtl/marapi_bin_sequencer.sv
+++ b/rtl/marapi_bin_sequencer.sv
@@ -19,6 +19,7 @@ module marapi_bin_sequencer #(
     input  logic        run_seq,
     input  logic        ctrl_loaded,
     input  logic        ctrl_enable,
+    input  logic        ctrl_freeze,
     input  logic [4:0]  ctrl_step,
     input  logic [10:0] ctrl_nbins,
     input  logic        ctrl_clear,
@@ -163,6 +164,7 @@ module marapi_bin_sequencer #(
     logic        tap_word_end;
     logic        hist_word_end;
     logic        head_numbered_start;
+    logic        start_train;
 
     assign head_valid = (occupancy != 2'd0);
     assign head_start = entry_user[0][0];
@@ -224,7 +226,12 @@ module marapi_bin_sequencer #(
                                  : (!numbered || !in_range || !current_enable);
     assign s1_clear = head_numbered_start && clear_pending;
 
-    assign s1_train = (admit_numbered_start && ctrl_enable && entry_user[0][1])
+    // A frozen symbol is cancelled as a train symbol would be, but its
+    // start bin's train bit is dropped here, so no tap is written back.
+    // The copy on s1_user is left as it is.
+    assign start_train = entry_user[0][1] && !ctrl_freeze;
+
+    assign s1_train = (admit_numbered_start && ctrl_enable && start_train)
                    || (admit_word_bin && current_enable && current_train);
 
     assign s1_tap_last = (admit_numbered_start || admit_word_bin) && tap_word_end;
@@ -295,7 +302,7 @@ module marapi_bin_sequencer #(
                     hist_word      <= 8'd0;
                     current_nbins  <= ctrl_nbins;
                     current_step   <= ctrl_step;
-                    current_train  <= entry_user[0][1];
+                    current_train  <= start_train;
                     current_enable <= ctrl_enable;
                 end else begin
                     if (bin_index != 11'h7ff) begin
diff --git a/rtl/marapi_ec.sv b/rtl/marapi_ec.sv
index 8acc326..b124d21 100644
--- a/rtl/marapi_ec.sv
+++ b/rtl/marapi_ec.sv
@@ -74,6 +74,7 @@ module marapi_ec #(
     logic        run_update;
 
     logic        ctrl_enable;
+    logic        ctrl_freeze;
     logic [4:0]  ctrl_step;
     logic [10:0] ctrl_nbins;
     logic        ctrl_clear;
@@ -181,6 +182,7 @@ module marapi_ec #(
         .cfg_ack             (cfg_ack),
         .cfg_rdata           (cfg_rdata),
         .ctrl_enable         (ctrl_enable),
+        .ctrl_freeze         (ctrl_freeze),
         .ctrl_step           (ctrl_step),
         .ctrl_nbins          (ctrl_nbins),
         .ctrl_clear          (ctrl_clear),
@@ -242,6 +244,7 @@ module marapi_ec #(
         .run_seq             (run_seq),
         .ctrl_loaded         (ctrl_loaded),
         .ctrl_enable         (ctrl_enable),
+        .ctrl_freeze         (ctrl_freeze),
         .ctrl_step           (ctrl_step),
         .ctrl_nbins          (ctrl_nbins),
         .ctrl_clear          (ctrl_clear),
diff --git a/rtl/marapi_reg_port.sv b/rtl/marapi_reg_port.sv
index ced9f87..36bce00 100644
--- a/rtl/marapi_reg_port.sv
+++ b/rtl/marapi_reg_port.sv
@@ -21,6 +21,7 @@ module marapi_reg_port #(
 
     // control values, clk_core
     output logic        ctrl_enable,
+    output logic        ctrl_freeze,
     output logic [4:0]  ctrl_step,
     output logic [10:0] ctrl_nbins,
     output logic        ctrl_clear,
@@ -60,7 +61,7 @@ module marapi_reg_port #(
     localparam logic [9:0]  ADDR_STATUS    = 10'h007;
     localparam logic [9:0]  ADDR_SYMBOLS   = 10'h008;
 
-    localparam logic [31:0] ID_VALUE       = {16'h4543, 8'h01, 8'(TAPS)};
+    localparam logic [31:0] ID_VALUE       = {16'h4543, 8'h02, 8'(TAPS)};
 
     localparam logic [4:0]  STEP_MIN       = 5'd8;
     localparam logic [4:0]  STEP_MAX       = 5'd23;
@@ -79,7 +80,7 @@ module marapi_reg_port #(
     localparam logic [2:0]  MSG_SYMBOLS      = 3'd6;
 
     // Payload fields, shared by the message kinds:
-    // load          [0] enable, [5:1] step, [16:6] NBINS
+    // load          [0] enable, [5:1] step, [16:6] NBINS, [17] freeze
     // tap access    [27:0] tap word {Q, I}, [38:28] bin, [40:39] tap
     // status clear  [5:0] write-one-to-clear mask
     localparam int MSG_BITS = 41;
@@ -173,6 +174,7 @@ module marapi_reg_port #(
     // ------------------------------------------------------------------------
 
     logic                control_enable;
+    logic                control_freeze;
     logic [4:0]          step;
     logic [10:0]         nbins;
     logic [10:0]         tap_index_bin;
@@ -210,22 +212,22 @@ module marapi_reg_port #(
                 local_rdata = ID_VALUE;
             end
             ADDR_CONTROL: begin
-                local_rdata = {31'd0, control_enable};
+                local_rdata = {30'd0, control_freeze, control_enable};
                 host_core   = cfg_we;
                 host_kind   = MSG_LOAD;
-                host_data   = MSG_BITS'({nbins, step, cfg_wdata[0]});
+                host_data   = MSG_BITS'({cfg_wdata[1], nbins, step, cfg_wdata[0]});
             end
             ADDR_STEP: begin
                 local_rdata = {27'd0, step};
                 host_core   = cfg_we;
                 host_kind   = MSG_LOAD;
-                host_data   = MSG_BITS'({nbins, clamp_step(cfg_wdata[4:0]), control_enable});
+                host_data   = MSG_BITS'({control_freeze, nbins, clamp_step(cfg_wdata[4:0]), control_enable});
             end
             ADDR_NBINS: begin
                 local_rdata = {21'd0, nbins};
                 host_core   = cfg_we;
                 host_kind   = MSG_LOAD;
-                host_data   = MSG_BITS'({clamp_nbins(cfg_wdata[10:0]), step, control_enable});
+                host_data   = MSG_BITS'({control_freeze, clamp_nbins(cfg_wdata[10:0]), step, control_enable});
             end
             ADDR_TAP_CLEAR: begin
                 host_core   = cfg_we;
@@ -304,7 +306,7 @@ module marapi_reg_port #(
     always_ff @(posedge clk_cfg) begin
         if (launch_reload || launch_host) begin
             msg_kind <= launch_host ? host_kind : MSG_LOAD;
-            msg_data <= launch_host ? host_data : MSG_BITS'({nbins, step, control_enable});
+            msg_data <= launch_host ? host_data : MSG_BITS'({control_freeze, nbins, step, control_enable});
         end
     end
 
@@ -312,6 +314,7 @@ module marapi_reg_port #(
     always_ff @(posedge clk_cfg) begin
         if (!rst_cfg_sync_n) begin
             control_enable  <= 1'b0;
+            control_freeze  <= 1'b0;
             step            <= STEP_RESET;
             nbins           <= NBINS_RESET;
             tap_index_bin   <= 11'd0;
@@ -328,6 +331,13 @@ module marapi_reg_port #(
                 control_enable <= msg_data[0];
                 step           <= msg_data[5:1];
                 nbins          <= msg_data[16:6];
+                control_freeze <= msg_data[17];
+            end
+
+            // The taps that a freeze held are gone after a core reset, so
+            // the freeze goes with them and the reload carries 0.
+            if (core_up_q && !core_up) begin
+                control_freeze <= 1'b0;
             end
 
             if (core_up_q && !core_up) begin
@@ -443,6 +453,7 @@ module marapi_reg_port #(
             response_toggle <= 1'b0;
             tap_req         <= 1'b0;
             ctrl_enable     <= 1'b0;
+            ctrl_freeze     <= 1'b0;
             ctrl_step       <= STEP_RESET;
             ctrl_nbins      <= NBINS_RESET;
             ctrl_clear      <= 1'b0;
@@ -477,6 +488,7 @@ module marapi_reg_port #(
 
                         if (core_kind == MSG_LOAD) begin
                             ctrl_enable <= core_data[0];
+                            ctrl_freeze <= core_data[17];
                             ctrl_step   <= core_data[5:1];
                             ctrl_nbins  <= core_data[16:6];
                             ctrl_loaded <= 1'b1;
