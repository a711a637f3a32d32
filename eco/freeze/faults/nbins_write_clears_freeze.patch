deliberate test bug: an NBINS write loads 0 into FREEZE instead of carrying
the stored value.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -227,7 +227,7 @@
                 local_rdata = {21'd0, nbins};
                 host_core   = cfg_we;
                 host_kind   = MSG_LOAD;
-                host_data   = MSG_BITS'({control_freeze, clamp_nbins(cfg_wdata[10:0]), step, control_enable});
+                host_data   = MSG_BITS'({1'b0, clamp_nbins(cfg_wdata[10:0]), step, control_enable});
             end
             ADDR_TAP_CLEAR: begin
                 host_core   = cfg_we;
