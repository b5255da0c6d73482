ECO 1: the mode-switch simulation holds the strobes at two of its requests between tones, for the ECO's netlist

diff -ruN a/tb/own/mode_switch_tb.sv b/tb/own/mode_switch_tb.sv
--- a/tb/own/mode_switch_tb.sv
+++ b/tb/own/mode_switch_tb.sv
@@ -16,6 +16,8 @@
 localparam int WITHDRAW_EDGES = 20;
 localparam int BETWEEN_EDGES = 8;
 localparam int HELD_WAIT_EDGES = 600;
+localparam int HELD_ROUNDS = 10;
+localparam int HELD_IDLE_EDGES = 1400;
 localparam real APPLY_LIMIT_NS = 60000.0;
 localparam real RUN_LIMIT_NS = 250000.0;
 
@@ -399,6 +401,9 @@
     int withdrawn;
     int tones_at_request;
     logic hold_strobes;
+    logic stopped_strobes;
+    logic held;
+    int held_requests;
     logic [31:0] status;
     logic [31:0] data;
     realtime deadline;
@@ -409,6 +414,8 @@
         rounds = 12;
     end
     hold_strobes = $test$plusargs("hold_strobes");
+    stopped_strobes = $test$plusargs("stopped_strobes");
+    held_requests = 0;
     $readmemh("tests/cases/cordic_grid.hex", cordic_grid);
 
     clk_b_drift = 1'b1;
@@ -431,6 +438,7 @@
         target = 1 - rate;
         point = round % POINT_KINDS;
         tone = $urandom_range((point == POINT_STROBE || round % 4 == 3) ? 1 : 0, 3);
+        held = 1'b0;
 
         // Configuration and START
         load_case(round);
@@ -476,13 +484,20 @@
                 wait (pass_tones == tone + 1 && lo_turn_edge >= 0);
                 repeat ($urandom_range(params[2], params[2] + 900)) @(posedge `CLK_DP);
             end
-            // The next tone is armed by then, and the strobe after it starts that tone at the old rate.
-            // With +hold_strobes no strobe follows, to show how long the request then waits.
+            // The next tone is armed by then. With +stopped_strobes in the first two of these rounds,
+            // and with +hold_strobes in every one, no strobe follows: the armed tone is dropped and the
+            // switch needs none. The first comes with the last tone's result still due, the second
+            // once its fit update is done. Otherwise the strobe after it starts that tone at the old rate.
             POINT_BETWEEN: begin
                 wait (pass_tones == tone + 1);
-                strobe_hold = hold_strobes;
+                held = hold_strobes || (stopped_strobes && round < HELD_ROUNDS);
+                strobe_hold = held;
                 wait (!tone_on);
-                repeat ($urandom_range(0, hold_strobes ? HELD_WAIT_EDGES : BETWEEN_EDGES)) @(posedge `CLK_DP);
+                if (stopped_strobes && round < HELD_ROUNDS && round >= POINT_KINDS) begin
+                    repeat (HELD_IDLE_EDGES) @(posedge `CLK_DP);
+                end else begin
+                    repeat ($urandom_range(0, hold_strobes ? HELD_WAIT_EDGES : BETWEEN_EDGES)) @(posedge `CLK_DP);
+                end
             end
             default: begin
             end
@@ -495,6 +510,9 @@
         requested = $realtime;
         where = landing(kind);
         landed[kind]++;
+        if (held) begin
+            held_requests++;
+        end
 
         // Switch, with traffic across the pause
         deadline = $realtime + APPLY_LIMIT_NS;
@@ -512,8 +530,9 @@
         end
         strobe_hold = 1'b0;
 
-        // While a change is pending no tone is armed, so at most the tone armed before it runs
-        if (tones_at_switch - tones_at_request > (kind == LANDED_CAPTURE ? 0 : 1)) begin
+        // While a change is pending no tone is armed, so at most the tone armed before it runs,
+        // and none with the strobes held
+        if (tones_at_switch - tones_at_request > ((kind == LANDED_CAPTURE || held) ? 0 : 1)) begin
             fault($sformatf("round %0d: %0d tones began between the request and the switch", round,
                             tones_at_switch - tones_at_request));
         end
@@ -537,9 +556,10 @@
         if (mismatches == 0) begin
             compared++;
         end
-        $display("MEASURE round %0d %s to %s, case %s chain %0d, requested %s at %0.3f ns, applied at %0.3f ns after %0d more tones, %s",
-                 round, rate ? "B" : "A", target ? "B" : "A", case_name, case_chain, where, requested, switch_time,
-                 tones_at_switch - tones_at_request, mismatches == 0 ? "entries and taps equal the model" : "MISMATCH");
+        $display("MEASURE round %0d %s to %s, case %s chain %0d, requested %s%s at %0.3f ns, applied at %0.3f ns after %0d more tones, %s",
+                 round, rate ? "B" : "A", target ? "B" : "A", case_name, case_chain, where, held ? " with the strobes held" : "",
+                 requested, switch_time, tones_at_switch - tones_at_request,
+                 mismatches == 0 ? "entries and taps equal the model" : "MISMATCH");
         ahb_write(STATUS, STATUS_W1C);
         rate = target;
     end
@@ -551,6 +571,7 @@
     $display("MEASURE requests_in_tone_outside_capture %0d", landed[LANDED_TONE]);
     $display("MEASURE requests_between_tones %0d", landed[LANDED_BETWEEN]);
     $display("MEASURE withdrawn_requests %0d", withdrawn);
+    $display("MEASURE requests_with_strobes_held %0d", held_requests);
     $display("MEASURE runs_equal_to_model %0d of %0d", compared, rounds);
     $display("MEASURE tone_samples_checked %0d", checked_samples);
     report_phases();
@@ -561,6 +582,9 @@
     if (rounds >= POINT_KINDS && (landed[LANDED_CAPTURE] == 0 || landed[LANDED_BETWEEN] == 0 || landed[LANDED_WINDOW] == 0)) begin
         fault("a kind of request point was never reached");
     end
+    if (stopped_strobes && held_requests < 2) begin
+        fault($sformatf("%0d requests with the strobes held, 2 are needed", held_requests));
+    end
     verdict("mode_switch", $sformatf("%0.1f", 1000.0 * narrowest_phase()),
             $sformatf("%0.0f", 1000.0 * LIMIT_NS), narrowest_phase() >= LIMIT_NS);
 end
