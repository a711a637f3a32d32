deliberate test bug: FREEZE is applied to each bin as it enters S1 instead
of being sampled at the start of symbol, so a FREEZE write in the middle of
a symbol changes the rest of that symbol.

--- a/build/freeze/src/rtl/marapi_bin_sequencer.sv
+++ b/build/freeze/src/rtl/marapi_bin_sequencer.sv
@@ -232,7 +232,7 @@
     assign start_train = entry_user[0][1] && !ctrl_freeze;
 
     assign s1_train = (admit_numbered_start && ctrl_enable && start_train)
-                   || (admit_word_bin && current_enable && current_train);
+                   || (admit_word_bin && current_enable && current_train && !ctrl_freeze);
 
     assign s1_tap_last = (admit_numbered_start || admit_word_bin) && tap_word_end;
     assign s1_tap_pop  = pop && (admit_numbered_start || admit_word_bin) && tap_word_end;
@@ -302,7 +302,7 @@
                     hist_word      <= 8'd0;
                     current_nbins  <= ctrl_nbins;
                     current_step   <= ctrl_step;
-                    current_train  <= start_train;
+                    current_train  <= entry_user[0][1];
                     current_enable <= ctrl_enable;
                 end else begin
                     if (bin_index != 11'h7ff) begin
