ECO 2: the testbench's test strobe_interval, strobes at each arming edge and one edge before it with the loopback at its bound, and the cases of the ECO's copy

--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -9,7 +9,7 @@
   localparam int ERROR = 1;
 
   // The ECO's cases are the patched copy's, and runs start in the project's root
-  localparam string CASES = "build/eco1/src/tests/cases";
+  localparam string CASES = "build/eco2/src/tests/cases";
   localparam real DP_SKEW = 0.01;
   localparam real RESET_DRIVE_DELAY = 0.05;
   localparam int STROBE_WIDTH = 4;
@@ -3340,6 +3340,175 @@
       check_nothing_runs("after ABORT with a deferred third capture");
     endtask
 
+    // -------------------------------------------------------------------------
+    // Strobe hold-off after a tone stops
+
+    // Rows of strobe_holdoff.hex: the loopback bound D and the arming edges of the
+    // next tone and of a deferred third capture, each counted from tv, the first
+    // edge at which tone_valid is 0
+    localparam int HOLDOFF_ROWS = 3;
+    localparam int ROW_HOLDOFF_BOUND = 0;
+    localparam int ROW_HOLDOFF_NEXT = 1;
+    localparam int ROW_HOLDOFF_DEFERRED = 2;
+    localparam int HOLDOFF_STALL_LAG = 8;
+    localparam int HOLDOFF_RETRY = 64;
+
+    // The stopped tone's samples are the only ones at the loopback pins this
+    // many edges after tv, since the next tone's first one needs a strobe and
+    // L_TONE + LB_DELAY edges
+    localparam int HOLDOFF_WINDOW = 24;
+
+    logic [7:0] holdoff_rows [HOLDOFF_ROWS];
+    int         holdoff_return_worst;
+    int         holdoff_taken_first;
+    int         holdoff_trials [2][2];
+    longint     holdoff_tv;
+    bit         holdoff_watch;
+
+    task load_holdoff_rows();
+      for (int row = 0; row < HOLDOFF_ROWS; row++)
+        holdoff_rows[row] = 8'hFF;
+      $readmemh({CASES, "/strobe_holdoff.hex"}, holdoff_rows);
+      for (int row = 0; row < HOLDOFF_ROWS; row++)
+        if (holdoff_rows[row] === 8'hFF || $isunknown(holdoff_rows[row]))
+          fail($sformatf("strobe_holdoff.hex: row %0d missing", row));
+    endtask
+
+    // Latest loopback sample at the pin flop after each tv, in the tone's edges
+    task holdoff_return_watch();
+      int completed;
+      longint edge_number;
+      completed = u_monitor.tones_completed;
+      while (holdoff_watch) begin
+        @(dp_tick_event);
+        edge_number = u_monitor.edges[u_monitor.tone_clock];
+        if (u_monitor.tones_completed != completed) begin
+          completed = u_monitor.tones_completed;
+          holdoff_tv = edge_number;
+        end
+        if (holdoff_tv >= 0 && edge_number - holdoff_tv <= HOLDOFF_WINDOW && lb_valid === 1'b1 &&
+            edge_number - holdoff_tv > holdoff_return_worst)
+          holdoff_return_worst = int'(edge_number - holdoff_tv);
+      end
+    endtask
+
+    // Strobes until one starts a tone, HOLDOFF_RETRY edges apart
+    task holdoff_strobe_until_taken(input string what);
+      bit taken;
+      for (int i = 0; i < 8; i++) begin
+        send_strobe(taken);
+        if (taken)
+          return;
+        dp_wait(HOLDOFF_RETRY);
+      end
+      fail($sformatf("%s: no strobe started a tone", what));
+    endtask
+
+    // One run of case holdoff at a rate. After each stop but the last, the strobe's
+    // pin edge is the stop's arming edge or one edge before it, by turns for each
+    // kind of stop, and a missed strobe is followed by another.
+    task holdoff_run(input int rate);
+      int completed;
+      longint tv;
+      bit deferred_stop;
+      int stop_chain;
+      int stop_index;
+      int kind;
+      int arm;
+      int offset;
+      int starts;
+      bit taken;
+      bit expected_taken;
+
+      load_case("holdoff");
+      deferral_known = 1;
+      set_rate(rate);
+      configure_case();
+      start_run(chain_mask);
+      strobes_sent = 0;
+      strobes_missed = 0;
+      holdoff_strobe_until_taken("first tone");
+
+      forever begin
+        completed = u_monitor.tones_completed;
+        while (u_monitor.tones_completed == completed)
+          @(dp_tick_event);
+        tv = u_monitor.edges[u_monitor.tone_clock];
+        stop_chain = u_monitor.last_chain;
+        stop_index = u_monitor.last_index;
+        deferred_stop = u_monitor.last_needs_restart_check && expected_result(stop_index)[RES_DEFERRED];
+        if (!deferred_stop && stop_chain == last_chain_of(chain_mask) && stop_index == tone_count - 1)
+          break;
+
+        kind = deferred_stop;
+        arm = deferred_stop ? holdoff_rows[ROW_HOLDOFF_DEFERRED] : holdoff_rows[ROW_HOLDOFF_NEXT];
+        offset = arm - 1 + holdoff_trials[rate][kind] % 2;
+        holdoff_trials[rate][kind]++;
+        expected_taken = offset >= arm;
+
+        // The strobe asked at the tick of edge tv + offset - 2 is in the pin flop at tv + offset
+        dp_wait(offset - 2);
+        starts = u_monitor.tone_starts;
+        send_strobe(taken);
+        $display("HOLDOFF rate %s, %s after chain %0d tone %0d: strobe at tv + %0d, arming edge tv + %0d, %s",
+                 rate_name(rate), deferred_stop ? "deferred capture" : "next tone", stop_chain, stop_index,
+                 offset, arm, taken ? "started" : "missed");
+        if (taken != expected_taken) begin
+          fail($sformatf("rate %s: strobe at tv + %0d %s, the %s is armed at tv + %0d", rate_name(rate), offset,
+                         taken ? "started a tone" : "missed", deferred_stop ? "deferred capture" : "next tone", arm));
+        end else if (taken) begin
+          if (u_monitor.s_edge != tv + offset)
+            fail($sformatf("strobe edge tv + %0d seen at tv + %0d", offset, u_monitor.s_edge - tv));
+          if (u_monitor.deferred_restart != deferred_stop)
+            fail("the tone started is not the one that the stop left armed");
+          if (holdoff_taken_first < 0 || offset < holdoff_taken_first)
+            holdoff_taken_first = offset;
+        end
+        if (!taken) begin
+          dp_wait(HOLDOFF_RETRY);
+          holdoff_strobe_until_taken("after a missed strobe");
+        end
+      end
+
+      wait_done(run_timeout(tone_count, chain_mask));
+      dp_wait(STROBE_WAIT + 2);
+      u_monitor.check_idle();
+      check_done(1, 1);
+    endtask
+
+    // Both kinds of stop at both rates, with every loopback sample held back the
+    // whole stall lag, so that the last one of each tone returns at the bound
+    task test_strobe_interval();
+      watchdog_ns = 600_000;
+      power_up(0);
+      load_holdoff_rows();
+      holdoff_return_worst = -1;
+      holdoff_taken_first = -1;
+      holdoff_tv = -1;
+      holdoff_trials = '{'{0, 0}, '{0, 0}};
+      u_loopback.configure_stalls(1, HOLDOFF_STALL_LAG, 100);
+      holdoff_watch = 1;
+      fork
+        holdoff_return_watch();
+      join_none
+      holdoff_run(0);
+      holdoff_run(1);
+      holdoff_watch = 0;
+      u_loopback.configure_stalls(0, 0, 0);
+
+      for (int rate = 0; rate < 2; rate++)
+        for (int kind = 0; kind < 2; kind++)
+          if (holdoff_trials[rate][kind] < 2)
+            fail($sformatf("rate %s: %0d trials after a %s", rate_name(rate), holdoff_trials[rate][kind],
+                           kind ? "deferral" : "normal stop"));
+      if (holdoff_return_worst != holdoff_rows[ROW_HOLDOFF_BOUND])
+        fail($sformatf("last loopback sample at tv + %0d, the run needs it at the bound tv + %0d",
+                       holdoff_return_worst, holdoff_rows[ROW_HOLDOFF_BOUND]));
+      print_figures();
+      $display("FIGURE loopback_return_edges %0d", holdoff_return_worst);
+      $display("FIGURE holdoff_arm_edges %0d", holdoff_taken_first);
+    endtask
+
     task test_rate_drop();
       bit taken;
       watchdog_ns = 600_000;
@@ -3438,6 +3607,7 @@
         "status": test_status();
         "heldclock": test_heldclock();
         "rate_drop": test_rate_drop();
+        "strobe_interval": test_strobe_interval();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
