deliberate test bug: while FREEZE is set, a host tap write is carried out
as a read, so the tap keeps its old value.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -444,7 +444,7 @@
     assign tap_wdata = core_data[27:0];
     assign tap_bin   = core_data[38:28];
     assign tap_index = core_data[40:39];
-    assign tap_write = core_kind == MSG_TAP_WRITE;
+    assign tap_write = core_kind == MSG_TAP_WRITE && !ctrl_freeze;
 
     always_ff @(posedge clk_core) begin
         if (!rst_n) begin
