deliberate test bug: the ID register keeps the version field of release 1.1.

--- a/build/freeze/src/rtl/marapi_reg_port.sv
+++ b/build/freeze/src/rtl/marapi_reg_port.sv
@@ -61,7 +61,7 @@
     localparam logic [9:0]  ADDR_STATUS    = 10'h007;
     localparam logic [9:0]  ADDR_SYMBOLS   = 10'h008;
 
-    localparam logic [31:0] ID_VALUE       = {16'h4543, 8'h02, 8'(TAPS)};
+    localparam logic [31:0] ID_VALUE       = {16'h4543, 8'h01, 8'(TAPS)};
 
     localparam logic [4:0]  STEP_MIN       = 5'd8;
     localparam logic [4:0]  STEP_MAX       = 5'd23;
