deliberate test bug: the start bin's train bit is no longer gated by
ctrl_freeze, so frozen train symbols still write back their taps.

--- a/build/freeze/src/rtl/marapi_bin_sequencer.sv
+++ b/build/freeze/src/rtl/marapi_bin_sequencer.sv
@@ -229,7 +229,7 @@
     // A frozen symbol is cancelled as a train symbol would be, but its
     // start bin's train bit is dropped here, so no tap is written back.
     // The copy on s1_user is left as it is.
-    assign start_train = entry_user[0][1] && !ctrl_freeze;
+    assign start_train = entry_user[0][1];
 
     assign s1_train = (admit_numbered_start && ctrl_enable && start_train)
                    || (admit_word_bin && current_enable && current_train);
