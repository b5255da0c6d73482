diff -ru a/rtl/iqc_sequencer.v b/rtl/iqc_sequencer.v
--- a/rtl/iqc_sequencer.v
+++ b/rtl/iqc_sequencer.v
@@ -366,6 +366,11 @@
 wire restart = rate_apply && run_active && !go_abort;
 wire flush = go_abort || restart;
 
+// A request for the other rate disarms a tone whose strobe has not come, so
+// that the change needs no further strobe. The tone's set is released and its
+// index taken back, so a withdrawn request arms the same tone again.
+wire rate_drop = rate_pending && (tone_state == TONE_ARMED) && !tone_start;
+
 // Arming and chain end
 wire can_arm = (run_state == RUN_TONES) && (tone_state == TONE_IDLE) && next_valid && (arm_index < run_count) && arm_set_free && !tone_busy && (pending != 2'd2) && !rate_pending;
 wire chain_finished = (run_state == RUN_TONES) && (tone_state == TONE_IDLE) && (results_done == run_count) && !update_pending && fit_idle;
@@ -667,6 +672,12 @@
             rf_lb_next <= 1'b0;
         end
 
+        if (rate_drop) begin
+            tone_state <= TONE_IDLE;
+            armed <= 1'b0;
+            arm_index <= {1'b0, tone_number};
+        end
+
         // stop a tone that is running or starting now
         if (go_abort && (tone_running || tone_start)) begin
             tone_stop <= 1'b1;
@@ -701,10 +712,10 @@
             next_entry <= tone_read_data;
             next_valid <= 1'b1;
         end
-        if (can_arm || (run_state == RUN_CHAIN) || flush) begin
+        if (can_arm || (run_state == RUN_CHAIN) || flush || rate_drop) begin
             next_valid <= 1'b0;
         end
-        if (flush) begin
+        if (flush || rate_drop) begin
             prefetch_wait <= 1'b0;
         end
     end
@@ -813,7 +824,7 @@
 wire read_set1 = read_done && read_set;
 wire arm_set0 = can_arm && !arm_index[0];
 wire arm_set1 = can_arm && arm_index[0];
-wire tone_closed = ((tone_state == TONE_STOP) && !tone_busy) || flush;
+wire tone_closed = ((tone_state == TONE_STOP) && !tone_busy) || flush || rate_drop;
 wire start_slot0 = start_tone;
 wire start_slot1 = (tone_state == TONE_SLOT0) && slot0_done;
 wire start_slot2 = ((tone_state == TONE_DECIDE) && decision_take && third_now) || ((tone_state == TONE_DEFER_ARMED) && tone_start);
