diff --git a/tb/marapi_ec_tb.sv b/tb/marapi_ec_tb.sv
index 378608e..2c1435c 100644
--- a/tb/marapi_ec_tb.sv
+++ b/tb/marapi_ec_tb.sv
@@ -116,6 +116,7 @@ module marapi_ec_tb;
   // ==========================================================================
 
   string       test_name;
+  string       cases;
   int          seed;
   real         period_ns;
 
@@ -260,10 +261,12 @@ module marapi_ec_tb;
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", cases))
+      cases = "tests/cases";
 
-    $readmemh($sformatf("tests/cases/%s.rx.hex", test_name), rx_vector);
-    $readmemh($sformatf("tests/cases/%s.tx.hex", test_name), tx_vector);
-    $readmemh($sformatf("tests/cases/%s.act.hex", test_name), act_vector);
+    $readmemh($sformatf("%s/%s.rx.hex", cases, test_name), rx_vector);
+    $readmemh($sformatf("%s/%s.tx.hex", cases, test_name), tx_vector);
+    $readmemh($sformatf("%s/%s.act.hex", cases, test_name), act_vector);
     rx_count = int'(act_vector[0][15:0]);
     tx_count = int'(act_vector[0][31:16]);
     act_count = int'(act_vector[0][47:32]);
