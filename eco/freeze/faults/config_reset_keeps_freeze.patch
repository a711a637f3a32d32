deliberate test bug: a configuration reset leaves the stored FREEZE as it was.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -314,7 +314,7 @@
     always_ff @(posedge clk_cfg) begin
         if (!rst_cfg_sync_n) begin
             control_enable  <= 1'b0;
-            control_freeze  <= 1'b0;
+            control_freeze  <= control_freeze;
             step            <= STEP_RESET;
             nbins           <= NBINS_RESET;
             tap_index_bin   <= 11'd0;
