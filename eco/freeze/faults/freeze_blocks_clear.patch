deliberate test bug: a tap clear written while FREEZE is set is dropped in
the core, so the frozen taps are not zeroed.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -495,7 +495,7 @@
                         end
 
                         if (core_kind == MSG_CLEAR) begin
-                            ctrl_clear <= 1'b1;
+                            ctrl_clear <= !ctrl_freeze;
                         end
                     end
 
