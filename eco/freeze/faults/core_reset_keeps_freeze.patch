deliberate test bug: a core reset no longer clears the stored FREEZE, so the
reload carries 1 and the cleared taps stay frozen.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -337,10 +337,6 @@
             // The taps that a freeze held are gone after a core reset, so
             // the freeze goes with them and the reload carries 0.
             if (core_up_q && !core_up) begin
-                control_freeze <= 1'b0;
-            end
-
-            if (core_up_q && !core_up) begin
                 core_reset_seen <= 1'b1;
             end else if (response && waiting_host && msg_kind == MSG_STATUS_CLEAR && msg_data[5]) begin
                 core_reset_seen <= 1'b0;
