diff --git a/design.json b/design.json
index 490f4d2..6003686 100644
--- a/design.json
+++ b/design.json
@@ -1,19 +1,19 @@
 {
   "top": "marapi_ec",
   "files": [
-    "rtl/marapi_sync.sv",
-    "rtl/marapi_reset_sync.sv",
-    "rtl/marapi_clock_gate.sv",
-    "rtl/marapi_sram.sv",
-    "rtl/marapi_stall_ctrl.sv",
-    "rtl/marapi_reg_port.sv",
-    "rtl/marapi_bin_sequencer.sv",
-    "rtl/marapi_hist_writer.sv",
-    "rtl/marapi_hist_reader.sv",
-    "rtl/marapi_tap_scheduler.sv",
-    "rtl/marapi_echo_filter.sv",
-    "rtl/marapi_tap_updater.sv",
-    "rtl/marapi_ec.sv"
+    "build/freeze/src/rtl/marapi_sync.sv",
+    "build/freeze/src/rtl/marapi_reset_sync.sv",
+    "build/freeze/src/rtl/marapi_clock_gate.sv",
+    "build/freeze/src/rtl/marapi_sram.sv",
+    "build/freeze/src/rtl/marapi_stall_ctrl.sv",
+    "build/freeze/src/rtl/marapi_reg_port.sv",
+    "build/freeze/src/rtl/marapi_bin_sequencer.sv",
+    "build/freeze/src/rtl/marapi_hist_writer.sv",
+    "build/freeze/src/rtl/marapi_hist_reader.sv",
+    "build/freeze/src/rtl/marapi_tap_scheduler.sv",
+    "build/freeze/src/rtl/marapi_echo_filter.sv",
+    "build/freeze/src/rtl/marapi_tap_updater.sv",
+    "build/freeze/src/rtl/marapi_ec.sv"
   ],
   "inc": [],
   "clocks": [
@@ -22,24 +22,24 @@
   ],
   "reset": {"port": "rst_core_n", "active": "low", "sync": false},
   "more_resets": [{"port": "rst_cfg_n", "active": "low", "sync": false}],
-  "bench": {"top": "marapi_ec_tb", "files": ["tb/marapi_ec_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 10,
-            "plusargs": ["+test=workload",
-                         "+test=stall_pulse +seed=1",
-                         "+test=stall_long +seed=2",
-                         "+test=stall_mixed +seed=10",
-                         "+test=arith +seed=3",
-                         "+test=host +seed=4",
-                         "+test=framing +seed=5",
-                         "+test=control +seed=6",
-                         "+test=reset_traffic +seed=7",
-                         "+test=reset_min_alone +seed=8",
-                         "+test=reset_min_both +seed=9",
-                         "+test=stress +seed=11"]},
-  "spec": "doc/specification.rst",
-  "model": "model/marapi_model.py",
+  "bench": {"top": "marapi_ec_tb", "files": ["build/freeze/src/tb/marapi_ec_tb.sv"], "inc": [], "data": ["build/freeze/src/tests/cases"], "seconds": 10,
+            "plusargs": ["+test=workload +cases=build/freeze/src/tests/cases",
+                         "+test=stall_pulse +seed=1 +cases=build/freeze/src/tests/cases",
+                         "+test=stall_long +seed=2 +cases=build/freeze/src/tests/cases",
+                         "+test=stall_mixed +seed=10 +cases=build/freeze/src/tests/cases",
+                         "+test=arith +seed=3 +cases=build/freeze/src/tests/cases",
+                         "+test=host +seed=4 +cases=build/freeze/src/tests/cases",
+                         "+test=framing +seed=5 +cases=build/freeze/src/tests/cases",
+                         "+test=control +seed=6 +cases=build/freeze/src/tests/cases",
+                         "+test=reset_traffic +seed=7 +cases=build/freeze/src/tests/cases",
+                         "+test=reset_min_alone +seed=8 +cases=build/freeze/src/tests/cases",
+                         "+test=reset_min_both +seed=9 +cases=build/freeze/src/tests/cases",
+                         "+test=stress +seed=11 +cases=build/freeze/src/tests/cases"]},
+  "spec": "build/freeze/src/doc/specification.rst",
+  "model": "build/freeze/src/model/marapi_model.py",
   "macros": ["fakeram7_256x256"],
   "platform": "asap7",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/marapi_ec_func.sdc"]},
+  "flow": {"config": "build/freeze/src/flow/config.mk", "sdc": ["build/freeze/src/constraints/marapi_ec_func.sdc"]},
   "goal": {"figure": null, "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
