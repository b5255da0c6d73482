ECO 3: the abort crosses to clk_dp as a level held from the first ABORT to the done event, and the sequencer acts on it in the cycle that a start arrives too

--- a/rtl/iqc_ahb.v
+++ b/rtl/iqc_ahb.v
@@ -34,7 +34,7 @@
 
     // run control to clk_dp
     output reg          start_toggle,
-    output reg          abort_toggle,
+    output reg          abort_request,
     output reg          rate_request,
 
     // table bridge, hclk end (addr, wdata, write qualified by the toggle)
@@ -397,13 +397,19 @@
 always @(posedge hclk) begin
     if (!hrst_n || !dp_reset_h_n) begin
         start_toggle <= 1'b0;
-        abort_toggle <= 1'b0;
+        abort_request <= 1'b0;
     end else begin
         if (start_accept) begin
             start_toggle <= ~start_toggle;
         end
+
+        // The abort is a level, held from the first ABORT to the done event, so
+        // that a second ABORT cannot cancel it while clk_dp is stopped.
         if (abort_send) begin
-            abort_toggle <= ~abort_toggle;
+            abort_request <= 1'b1;
+        end
+        if (done_event && status_busy) begin
+            abort_request <= 1'b0;
         end
     end
 end
--- a/rtl/iqc_sequencer.v
+++ b/rtl/iqc_sequencer.v
@@ -28,7 +28,7 @@
 
     // run control from hclk
     input  wire         start_toggle,
-    input  wire         abort_toggle,
+    input  wire         abort_request,
     input  wire         rate_request,
 
     // table bridge, clk_dp end
@@ -164,7 +164,7 @@
 iqc_sync u_abort_sync (
     .clk      (clk),
     .reset_n  (rst_h_dp_n),
-    .data_in  (abort_toggle),
+    .data_in  (abort_request),
     .data_out (abort_sync)
 );
 
@@ -184,11 +184,9 @@
 );
 
 reg         start_seen;
-reg         abort_seen;
 reg         bridge_seen;
 
 wire start_event = start_sync != start_seen;
-wire abort_event = abort_sync != abort_seen;
 wire bridge_event = bridge_sync != bridge_seen;
 
 // Run registers
@@ -378,7 +376,9 @@
 
 // Run events
 wire run_active = (run_state == RUN_GAP) || (run_state == RUN_CHAIN) || (run_state == RUN_TONES) || (run_state == RUN_SOLVE);
-wire go_abort = abort_event && run_active;
+// The abort request stays up until the done event, so it also ends a run whose
+// start arrives in the same cycle.
+wire go_abort = abort_sync && (run_active || config_load);
 wire result_take = result_valid && (run_state == RUN_TONES);
 wire decision_take = decision_valid && (run_state == RUN_TONES) && (tone_state == TONE_DECIDE);
 wire done_match = capture_done && (capture_done_set == capture_set) && (run_state == RUN_TONES);
@@ -430,10 +430,8 @@
 always @(posedge clk) begin
     if (!rst_n) begin
         start_seen <= 1'b0;
-        abort_seen <= 1'b0;
     end else begin
         start_seen <= start_sync;
-        abort_seen <= abort_sync;
     end
 end
 
--- a/rtl/iqc_top.v
+++ b/rtl/iqc_top.v
@@ -75,7 +75,7 @@
     wire [15:0] cfg_cond_thresh;
     wire [31:0] cfg_pivot_floor;
     wire        start_toggle;
-    wire        abort_toggle;
+    wire        abort_request;
     wire        rate_request;
     wire        bridge_req_toggle;
     wire        bridge_write;
@@ -214,7 +214,7 @@
         .cfg_cond_thresh   (cfg_cond_thresh),
         .cfg_pivot_floor   (cfg_pivot_floor),
         .start_toggle      (start_toggle),
-        .abort_toggle      (abort_toggle),
+        .abort_request     (abort_request),
         .rate_request      (rate_request),
         .bridge_req_toggle (bridge_req_toggle),
         .bridge_write      (bridge_write),
@@ -251,7 +251,7 @@
         .cfg_cond_thresh   (cfg_cond_thresh),
         .cfg_pivot_floor   (cfg_pivot_floor),
         .start_toggle      (start_toggle),
-        .abort_toggle      (abort_toggle),
+        .abort_request     (abort_request),
         .rate_request      (rate_request),
         .bridge_req_toggle (bridge_req_toggle),
         .bridge_write      (bridge_write),
