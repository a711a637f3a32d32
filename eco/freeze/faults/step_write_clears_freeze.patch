deliberate test bug: a STEP write loads 0 into FREEZE instead of carrying
the stored value.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -221,7 +221,7 @@
                 local_rdata = {27'd0, step};
                 host_core   = cfg_we;
                 host_kind   = MSG_LOAD;
-                host_data   = MSG_BITS'({control_freeze, nbins, clamp_step(cfg_wdata[4:0]), control_enable});
+                host_data   = MSG_BITS'({1'b0, nbins, clamp_step(cfg_wdata[4:0]), control_enable});
             end
             ADDR_NBINS: begin
                 local_rdata = {21'd0, nbins};
