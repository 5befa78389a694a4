--- a/rtl/demb_record_tracker.v
+++ b/rtl/demb_record_tracker.v
@@ -112,6 +112,8 @@
     wire head_malformed = entry_malformed[head_pointer] || (flag_malformed && head_is_newest);
     wire head_rejected  = entry_rejected[head_pointer] || (flag_cfg_rejected && head_is_newest);
 
+    wire head_set = head_dsp && entry_set[head_pointer];
+
     wire head_working = head_valid && !head_empty && !head_done;
 
     wire send_result = head_working && head_dsp && result_available;
@@ -119,7 +121,7 @@
     wire send_status = head_valid && (head_empty || head_done ||
                                       (head_dsp && entry_lost[head_pointer] && !result_available));
 
-    wire [31:0] status_beat = {1'b0, entry_number[head_pointer], 3'b000, head_dsp,
+    wire [31:0] status_beat = {1'b0, entry_number[head_pointer], 2'b00, head_set, head_dsp,
                                head_malformed, head_lost, head_rejected, cfg_error_pending,
                                16'h8000};
 
