ECO 1: the testbench's run rate_drop, a rate request against an armed tone, and results at either rate from the model

diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -90,7 +90,8 @@
       "+test=status +seed=8",
       "+test=tones64 +seed=9",
       "+test=samefreq_band100 +seed=10",
-      "+test=heldclock +seed=11"
+      "+test=heldclock +seed=11",
+      "+test=rate_drop +seed=12"
     ]
   },
   "spec": "doc/plan.rst",
diff -ruN a/tb/iqc_tb.sv b/tb/iqc_tb.sv
--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -8,7 +8,8 @@
   localparam int OKAY = 0;
   localparam int ERROR = 1;
 
-  localparam string CASES = "tests/cases";
+  // The ECO's cases are the patched copy's, and runs start in the project's root
+  localparam string CASES = "build/eco1/src/tests/cases";
   localparam real DP_SKEW = 0.01;
   localparam real RESET_DRIVE_DELAY = 0.05;
   localparam int STROBE_WIDTH = 4;
@@ -363,6 +364,7 @@
   logic [31:0]  params [16];
   logic [27:0]  case_tones [64];
   logic [255:0] case_results [64];
+  logic [255:0] case_results_other [64];
   logic [91:0]  case_coef [32];
   string        case_name;
   int           tone_count;
@@ -406,6 +408,11 @@
   real     port_latency_worst;
   localparam int WORKLOAD_STROBE_PERIOD = 3450;
 
+  // Rate requests: the model's outcomes and the worst apply time with nothing in hand
+  logic [11:0] rate_rows [RATE_ROWS];
+  int          rate_apply_worst;
+  int          rate_arrival [2];
+
   // What the tone table holds
   logic [27:0] tone_image [64];
 
@@ -484,6 +491,7 @@
       $readmemh({dir, "/params.hex"}, params);
       $readmemh({dir, "/tones.hex"}, case_tones);
       $readmemh({dir, "/results.hex"}, case_results);
+      $readmemh({dir, "/results_other.hex"}, case_results_other);
       $readmemh({dir, "/coef.hex"}, case_coef);
       u_loopback.load(dir);
       u_monitor.load(dir);
@@ -497,6 +505,11 @@
                tone_count, chain_mask, case_rate, expected_fit_fail, params[10], params[11]);
     endtask
 
+    // The model's entry at the rate the run ends at
+    function logic [255:0] expected_result(input int entry);
+      return applied_rate == case_rate ? case_results[entry] : case_results_other[entry];
+    endfunction
+
     function int last_chain_of(input logic [3:0] mask);
       for (int c = 3; c >= 0; c--)
         if (mask[c])
@@ -600,7 +613,7 @@
       if (!u_monitor.last_needs_restart_check)
         return FINAL_DONE;
       if (deferral_known)
-        return case_results[last_index][RES_DEFERRED] ? FINAL_NO : FINAL_DONE;
+        return expected_result(last_index)[RES_DEFERRED] ? FINAL_NO : FINAL_DONE;
       return u_monitor.last_third_ruled_out ? FINAL_DONE : FINAL_MAYBE;
     endfunction
 
@@ -797,16 +810,28 @@
       logic [255:0] expected;
       int third;
       int deferred;
+      int third_expected;
+      int deferred_expected;
       int mismatches;
       third = 0;
       deferred = 0;
       mismatches = 0;
+      third_expected = params[10];
+      deferred_expected = params[11];
+      if (applied_rate != case_rate) begin
+        third_expected = 0;
+        deferred_expected = 0;
+        for (int e = 0; e < tone_count; e++) begin
+          third_expected += case_results_other[e][RES_THREE];
+          deferred_expected += case_results_other[e][RES_DEFERRED];
+        end
+      end
       for (int e = 0; e < tone_count; e++) begin
         for (int w = 0; w < 8; w++) begin
           bus_read(ADDR_RESULT + 12'(32 * e + 4 * w), word);
           entry[32 * w +: 32] = word;
         end
-        expected = case_results[e];
+        expected = expected_result(e);
         if (!flags_exact) begin
           entry[RES_DEFERRED] = 1'b0;
           expected[RES_DEFERRED] = 1'b0;
@@ -821,13 +846,13 @@
       end
       if (mismatches > 4)
         fail($sformatf("case %s: %0d results entries differ", case_name, mismatches));
-      if (third != params[10])
-        fail($sformatf("case %s: %0d entries with THREE, %0d expected", case_name, third, params[10]));
-      if (flags_exact && deferred != params[11])
-        fail($sformatf("case %s: %0d entries with DEFERRED, %0d expected", case_name, deferred, params[11]));
-      if (flags_exact && u_monitor.deferred_restarts != params[11])
+      if (third != third_expected)
+        fail($sformatf("case %s: %0d entries with THREE, %0d expected", case_name, third, third_expected));
+      if (flags_exact && deferred != deferred_expected)
+        fail($sformatf("case %s: %0d entries with DEFERRED, %0d expected", case_name, deferred, deferred_expected));
+      if (flags_exact && u_monitor.deferred_restarts != deferred_expected)
         fail($sformatf("case %s: %0d deferred restarts at the ports, %0d expected", case_name,
-                       u_monitor.deferred_restarts, params[11]));
+                       u_monitor.deferred_restarts, deferred_expected));
     endtask
 
     // Coefficient port: every address, against what the bench expects of each chain
@@ -908,14 +933,14 @@
     // One case from configuration to checks
     task run_case(input string name, input int rate = -1, input int period = 0, input int guard_a = -1,
                   input bit on_result = 0);
-      bit exact;
       load_case(name);
       if (guard_a >= 0)
         params[4] = guard_a;
       if (rate < 0)
         rate = case_rate;
-      exact = rate == case_rate;
-      deferral_known = exact;
+
+      // The model gives the results at either rate, DEFERRED flags included
+      deferral_known = 1;
       set_rate(rate);
       configure_case();
       start_run(chain_mask);
@@ -923,7 +948,7 @@
       wait_done(run_timeout(tone_count, chain_mask));
       stop_strobes();
       u_monitor.check_idle();
-      check_done(exact, 1);
+      check_done(1, 1);
     endtask
 
     // -------------------------------------------------------------------------
@@ -1497,7 +1522,7 @@
 
     task start_traffic(input string name, input int rate);
       load_case(name);
-      deferral_known = rate == case_rate;
+      deferral_known = 1;
       set_rate(rate);
       configure_case();
       start_run(chain_mask);
@@ -1747,7 +1772,7 @@
       load_case(name);
       chain = last_chain_of(mask);
       results_known = chain == last_chain_of(chain_mask);
-      deferral_known = rate == case_rate && mask == chain_mask;
+      deferral_known = mask == chain_mask;
       set_rate(rate);
       configure_case(tone_count, mask);
       chain_mask = mask;
@@ -2165,6 +2190,851 @@
       clk_b_held = 0;
     endtask
 
+    // -------------------------------------------------------------------------
+    // Rate requests against an armed tone
+
+    task load_rate_rows();
+      for (int row = 0; row < RATE_ROWS; row++)
+        rate_rows[row] = 12'hFFF;
+      $readmemh({CASES, "/rate_requests.hex"}, rate_rows);
+      for (int row = 0; row < RATE_ROWS; row++)
+        if (rate_rows[row] === 12'hFFF || $isunknown(rate_rows[row]))
+          fail($sformatf("rate_requests.hex: row %0d missing", row));
+    endtask
+
+    function string rate_name(input int rate);
+      return rate == 0 ? "A" : "B";
+    endfunction
+
+    // CTRL write with the rate, then STATUS in every hclk cycle. edges is the
+    // number of hclk edges from the edge that stores CTRL.RATE to the end of the
+    // address phase of the first read showing the new rate, or -1.
+    task request_measured(input int rate, output int edges, output realtime stored);
+      logic [31:0] status;
+      int distance;
+      ctrl_value = 32'h0;
+      ctrl_value[CTRL_IRQ_EN] = 1'b1;
+      ctrl_value[CTRL_RATE] = rate[0];
+      u_master.acquire();
+      u_master.clear_sequence();
+      u_master.add(ADDR_CTRL, 1'b1, ctrl_value);
+      for (int i = 0; i < 12; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      u_master.run_sequence();
+      u_master.release_bus();
+      stored = u_master.sequence_accept[1];
+      edges = -1;
+      for (int i = 0; i < 13; i++)
+        if (u_master.sequence_resp[i] != OKAY)
+          fail($sformatf("rate request: transfer %0d answered %0d", i, u_master.sequence_resp[i]));
+      for (int i = 1; i < 13; i++) begin
+        status = u_master.sequence_rdata[i];
+        distance = $rtoi((u_master.sequence_accept[i] - stored) / hclk_period + 0.5);
+        if (status[ST_RATE_APPLIED] === rate[0]) begin
+          if (edges < 0)
+            edges = distance;
+        end else if (edges >= 0) begin
+          fail($sformatf("RATE_APPLIED back at the old rate %0d hclk edges after the request", distance));
+        end
+      end
+    endtask
+
+    // Polls STATUS until the rate is applied. While a tone runs it must not be.
+    task wait_rate_applied(input int rate, input realtime timeout_ns, input string what);
+      logic [31:0] status;
+      realtime deadline;
+      deadline = $realtime + timeout_ns;
+      do begin
+        hclk_wait(8);
+        read_status(status);
+        if (status[ST_RATE_APPLIED] === rate[0] && u_monitor.in_tone)
+          fail($sformatf("%s: rate %s applied while a tone runs", what, rate_name(rate)));
+      end while (status[ST_RATE_APPLIED] !== rate[0] && $realtime < deadline);
+      if (status[ST_RATE_APPLIED] !== rate[0])
+        fail($sformatf("%s: rate %s not applied within %0.0f ns (STATUS %h)", what, rate_name(rate), timeout_ns,
+                       status));
+    endtask
+
+    // RATE_APPLIED keeps the rate for a number of clk_dp cycles
+    task hold_rate(input int rate, input int cycles, input string what);
+      logic [31:0] status;
+      repeat (cycles / 64) begin
+        dp_wait(64);
+        read_status(status);
+        if (status[ST_RATE_APPLIED] !== rate[0]) begin
+          fail($sformatf("%s: RATE_APPLIED left rate %s (STATUS %h)", what, rate_name(rate), status));
+          return;
+        end
+      end
+    endtask
+
+    // The applied rate has changed: the run restarts at its first chain and tone
+    task switched(input int rate);
+      applied_rate = rate;
+      u_monitor.active_rate = rate;
+      u_monitor.expected_clock = rate;
+      u_monitor.new_run();
+      rate_changed();
+      hclk_wait(4);
+      check_reg(ADDR_COEF_VALID, 32'h0, 32'hFFFF_FFFF, "COEF_VALID after a rate switch");
+    endtask
+
+    task check_strobes_missed(input string what);
+      logic [31:0] missed;
+      hclk_wait(8);
+      bus_read(ADDR_STROBES_MISSED, missed);
+      if (missed !== strobes_missed)
+        fail($sformatf("%s: STROBES_MISSED %0d, the bench saw %0d strobes start no tone", what, missed,
+                       strobes_missed));
+    endtask
+
+    // Holds the strobes from the next tone's start, and returns once that tone has
+    // ended and its result and fit update are done, with the following tone armed
+    task hold_after_next_tone();
+      int starts;
+      strobe_hold = 0;
+      starts = u_monitor.tone_starts;
+      wait (u_monitor.tone_starts > starts);
+      strobe_hold = 1;
+      wait (!u_monitor.in_tone);
+      dp_wait(2 * FIT_UPDATE_CYCLES);
+    endtask
+
+    // Strobes stopped with a tone armed and nothing else in hand: the tone is
+    // dropped, RATE_APPLIED follows within the bound and no tone starts
+    task stopped_trial(input string what);
+      logic [11:0] row;
+      int target;
+      int edges;
+      int starts;
+      realtime stored;
+      row = rate_rows[ROW_STOPPED];
+      target = 1 - applied_rate;
+      starts = u_monitor.tone_starts;
+      request_measured(target, edges, stored);
+      $display("MEASURE rate %s to %s, strobes stopped %s: RATE_APPLIED read after %0d hclk edges",
+               rate_name(applied_rate), rate_name(target), what, edges);
+      if (!row[ROW_NEW_RATE] || !row[ROW_DROPPED])
+        fail("rate_requests.hex: a request with the strobes stopped should drop the tone and apply");
+      if (edges < 0 || edges > RATE_APPLY_HCLK_MAX)
+        fail($sformatf("rate %s with the strobes stopped %s: RATE_APPLIED after %0d hclk edges, bound %0d",
+                       rate_name(target), what, edges, RATE_APPLY_HCLK_MAX));
+      if (edges < 0)
+        edges = 99;
+      if (edges > rate_apply_worst)
+        rate_apply_worst = edges;
+      switched(target);
+      dp_wait(200);
+      if (u_monitor.tone_starts != starts)
+        fail("a tone started with the strobes stopped");
+      check_strobes_missed({"strobes stopped ", what});
+    endtask
+
+    // Waits for an hclk edge after which a CTRL write is stored at an edge that lies
+    // 15% to 85% of a clk_dp period away from every clk_dp edge
+    task wait_request_phase(output realtime stored, output real dp_period);
+      realtime last;
+      real phase;
+      do begin
+        @(posedge hclk);
+        stored = $realtime + 3 * hclk_period;
+        last = u_monitor.last_edge(applied_rate);
+        dp_period = u_monitor.edge_period(applied_rate);
+        phase = (stored - last) / dp_period;
+        phase = phase - $floor(phase);
+      end while (phase < 0.15 || phase > 0.85);
+    endtask
+
+    // A strobe whose pin edge is the d-th clk_dp edge after 'stored' (0 is the last
+    // edge before it). The bench drives tdd_strobe just after edge d - 1, asked at
+    // the tick of edge d - 2.
+    task strobe_at(input realtime stored, input real dp_period, input int d, output bit taken);
+      int index;
+      taken = 0;
+      forever begin
+        @(dp_tick_event);
+        index = $rtoi($ceil(($realtime - DP_SKEW - stored) / dp_period));
+        if (index == d - 2)
+          break;
+        if (index > d - 2) begin
+          fail($sformatf("strobe for edge %0d asked too late", d));
+          return;
+        end
+      end
+      send_strobe(taken);
+    endtask
+
+    // A request against the strobe of an armed tone: the strobe's pin edge is d
+    // clk_dp edges after the edge that stores CTRL.RATE
+    task meet_trial(input int d, output bit taken, output int missed);
+      realtime stored;
+      realtime stored_seen;
+      real dp_period;
+      int target;
+      int edges;
+      int missed_before;
+      target = 1 - applied_rate;
+      missed_before = strobes_missed;
+      wait_request_phase(stored, dp_period);
+      fork
+        request_measured(target, edges, stored_seen);
+        strobe_at(stored, dp_period, d, taken);
+      join
+      missed = strobes_missed - missed_before;
+      if (stored_seen - stored > 0.01 || stored - stored_seen > 0.01)
+        fail($sformatf("CTRL.RATE stored at %t, expected %t", stored_seen, stored));
+      if (taken) begin
+        if (u_monitor.tone_clock != applied_rate)
+          fail("tone started against a rate request not on the old rate's clock");
+        if (u_monitor.time_of(u_monitor.s_edge) - (stored + (d - 1) * dp_period) > dp_period ||
+            u_monitor.time_of(u_monitor.s_edge) < stored + (d - 1) * dp_period)
+          fail($sformatf("strobe edge at %t, not the %0d-th clk_dp edge after %t", u_monitor.time_of(u_monitor.s_edge),
+                         d, stored));
+        if (edges >= 0)
+          fail("rate applied with the tone just started");
+        wait_rate_applied(target, 20000, "request after the strobe");
+      end else if (edges < 0 || edges > RATE_APPLY_HCLK_MAX) begin
+        fail($sformatf("dropped tone: RATE_APPLIED after %0d hclk edges, bound %0d", edges, RATE_APPLY_HCLK_MAX));
+      end
+      $display("MEASURE rate %s to %s, strobe %0d clk_dp edges after CTRL.RATE: %s, %0d missed, RATE_APPLIED after %0d hclk edges",
+               rate_name(applied_rate), rate_name(target), d, taken ? "tone ran at the old rate" : "tone dropped",
+               missed, edges);
+      switched(target);
+      check_strobes_missed("request against the strobe");
+      dp_wait(200);
+    endtask
+
+    // Each strobe position twice, once from each rate. The outcome must change once,
+    // at the edge where the synchronized request arrives (at most RATE_SYNC_MAX edges
+    // after CTRL.RATE), and every offset from two before to two after must agree
+    // with the model's row for it.
+    // Strobe edges from one before to six after CTRL.RATE
+    task meet_sweep();
+      bit taken [2][8];
+      int missed [2][8];
+      bit seen [2][5];
+      int arrival [2];
+      int offset;
+      int rate;
+      logic [11:0] row;
+      for (int d = -1; d <= 6; d++)
+        for (int turn = 0; turn < 2; turn++) begin
+          rate = applied_rate;
+          meet_trial(d, taken[rate][d + 1], missed[rate][d + 1]);
+        end
+      for (int r = 0; r < 2; r++) begin
+        arrival[r] = -2;
+        for (int d = -1; d <= 6; d++)
+          if (taken[r][d + 1])
+            arrival[r] = d;
+        if (arrival[r] < 1 || arrival[r] > RATE_SYNC_MAX)
+          fail($sformatf("rate %s: the last strobe that started its tone came %0d edges after CTRL.RATE, expected 1 to %0d",
+                         rate_name(r), arrival[r], RATE_SYNC_MAX));
+        for (int o = 0; o < 5; o++)
+          seen[r][o] = 0;
+
+        // Offset: strobe edge less the request's arrival, negative for a strobe first
+        for (int d = -1; d <= 6; d++) begin
+          offset = d - arrival[r];
+          if (offset > 2)
+            offset = 2;
+          if (offset < -2)
+            offset = -2;
+          seen[r][offset + 2] = 1;
+          row = rate_rows[ROW_MEET + 2 - offset];
+          if (taken[r][d + 1] == row[ROW_DROPPED] || missed[r][d + 1] != row[3:0] || !row[ROW_NEW_RATE])
+            fail($sformatf("rate %s, strobe %0d edges after the request's arrival: %s with %0d missed, the model gives %s with %0d",
+                           rate_name(r), d - arrival[r], taken[r][d + 1] ? "tone ran" : "tone dropped",
+                           missed[r][d + 1], row[ROW_DROPPED] ? "a drop" : "the tone", row[3:0]));
+        end
+        for (int o = 0; o < 5; o++)
+          if (!seen[r][o])
+            fail($sformatf("rate %s: no strobe %0d edges from the request's arrival", rate_name(r), o - 2));
+        $display("MEASURE from rate %s the request arrives %0d clk_dp edges after CTRL.RATE", rate_name(r), arrival[r]);
+        rate_arrival[r] = arrival[r];
+      end
+    endtask
+
+    // Tone k has ended and tone k + 1 is armed with tone k's result pending. A
+    // request drops it, a strobe is missed, and the request is withdrawn: tone k + 1
+    // is armed again and the next strobe starts it at the old rate.
+    task withdrawn_trial();
+      logic [11:0] row;
+      int starts;
+      int index;
+      int chain;
+      int target;
+      bit taken;
+      row = rate_rows[ROW_WITHDRAWN];
+      target = 1 - applied_rate;
+      starts = u_monitor.tone_starts;
+      wait (u_monitor.tone_starts > starts);
+      strobe_hold = 1;
+      index = u_monitor.tone_index;
+      chain = u_monitor.chain;
+      wait (!u_monitor.in_tone);
+      dp_wait(8);
+      request_rate(target);
+      dp_wait(16);
+      send_strobe(taken);
+      request_rate(applied_rate);
+      if (taken == row[ROW_DROPPED] || (taken ? 0 : 1) != row[3:0])
+        fail($sformatf("withdrawn request: the strobe while it was pending %s a tone", taken ? "started" : "did not start"));
+      hold_rate(applied_rate, 3 * FIT_UPDATE_CYCLES, "withdrawn request");
+      check_strobes_missed("withdrawn request");
+      starts = u_monitor.tone_starts;
+      strobe_hold = 0;
+      wait (u_monitor.tone_starts > starts);
+      $display("MEASURE withdrawn request after chain %0d tone %0d: the strobe while pending %s, then tone %0d started",
+               chain, index, taken ? "started a tone" : "was missed", u_monitor.tone_index);
+      if (row[ROW_SAME_TONE_AGAIN] && (u_monitor.chain != chain || u_monitor.tone_index != index + 1 ||
+                                       u_monitor.tone_clock != applied_rate))
+        fail($sformatf("after a withdrawn request chain %0d tone %0d started, expected chain %0d tone %0d",
+                       u_monitor.chain, u_monitor.tone_index, chain, index + 1));
+    endtask
+
+    // A request while tone 2 or 5 of case deferred waits for its deferred third
+    // capture, made before or after the decision that defers it. The change waits
+    // for the strobe that takes the capture.
+    task deferred_trial(input bit while_deciding);
+      logic [11:0] row;
+      int target;
+      bit taken;
+      row = rate_rows[while_deciding ? ROW_DECIDING : ROW_DEFERRED];
+      target = 1 - applied_rate;
+      while (!(u_monitor.in_tone && !u_monitor.deferred_restart && expected_result(u_monitor.tone_index)[RES_DEFERRED]))
+        @(dp_tick_event);
+      strobe_hold = 1;
+      if (while_deciding) begin
+        wait (u_monitor.slot_done[1] || !u_monitor.in_tone);
+        request_rate(target);
+        if (!u_monitor.in_tone || u_monitor.lb_en_fall_edge >= 0)
+          fail("request meant for the conditioning decision came after it");
+        wait (!u_monitor.in_tone);
+      end else begin
+        wait (!u_monitor.in_tone);
+        dp_wait(32);
+        request_rate(target);
+      end
+      if (!u_monitor.last_needs_restart_check || u_monitor.last_third_ruled_out)
+        fail("the tone of a deferred entry did not defer its third capture");
+      if (row[ROW_WAITS_FOR_STROBE])
+        hold_rate(applied_rate, 3 * FIT_UPDATE_CYCLES, "deferred third capture");
+      send_strobe(taken);
+      if (!taken || !u_monitor.deferred_restart || u_monitor.tone_clock != applied_rate)
+        fail($sformatf("deferred third capture %s", taken ? "not restarted at 45 degrees on the old clock" : "not started"));
+      wait (!u_monitor.in_tone);
+      wait_rate_applied(target, 20000, "request during a deferred third capture");
+      $display("MEASURE rate %s to %s requested %s: applied after the strobe and the third capture",
+               rate_name(applied_rate), rate_name(target), while_deciding ? "during the conditioning decision" :
+               "with the deferred third capture armed");
+      switched(target);
+      check_strobes_missed("deferred third capture");
+    endtask
+
+    // dp_rst_n between the request and the applied rate: the run is aborted and
+    // the request is applied, and STATUS is read in the first cycle after the reset
+    task dp_reset_in_drop(input real delay_ns);
+      logic [11:0] row;
+      int target;
+      realtime stored;
+      logic [31:0] status;
+      row = rate_rows[ROW_DP_RESET];
+      target = 1 - applied_rate;
+      start_run(chain_mask);
+      dp_wait(200);
+      ctrl_value = 32'h0;
+      ctrl_value[CTRL_IRQ_EN] = 1'b1;
+      ctrl_value[CTRL_RATE] = target[0];
+      @(posedge hclk);
+      stored = $realtime + 3 * hclk_period;
+      fork
+        bus_write(ADDR_CTRL, ctrl_value);
+        begin
+          #(stored - $realtime + delay_ns);
+          dp_reset_pulse(DP_RESET_MIN_NS);
+        end
+        first_access_after_dp_reset(row[ROW_ABORTED]);
+      join
+      wait_dp_reset_cleared();
+      check_reg(ADDR_TONE, {4'h0, case_tones[0]}, 32'hFFFF_FFFF, "first table access after dp_rst_n in a drop");
+      wait_rate_applied(row[ROW_NEW_RATE] ? target : applied_rate, 1000,
+                        $sformatf("dp_rst_n %0.1f ns after CTRL.RATE", delay_ns));
+      read_status(status);
+      $display("MEASURE dp_rst_n %0.1f ns after CTRL.RATE for rate %s: rate %s applied after the reset",
+               delay_ns, rate_name(target), rate_name(status[ST_RATE_APPLIED]));
+      applied_rate = status[ST_RATE_APPLIED];
+      u_monitor.active_rate = applied_rate;
+      u_monitor.expected_clock = applied_rate;
+      u_monitor.abandon();
+      rate_changed();
+      check_nothing_runs("after dp_rst_n in a drop");
+      clear_status_flags();
+    endtask
+
+    // hresetn between the request and the applied rate: CTRL.RATE takes the
+    // applied rate, whichever it is, and CTRL and STATUS are the first transfers
+    task fabric_reset_in_drop(input int delay_edges);
+      logic [11:0] row;
+      int target;
+      logic [31:0] ctrl;
+      logic [31:0] status;
+      row = rate_rows[ROW_FABRIC_RESET];
+      target = 1 - applied_rate;
+      start_run(chain_mask);
+      dp_wait(200);
+      ctrl_value = 32'h0;
+      ctrl_value[CTRL_IRQ_EN] = 1'b1;
+      ctrl_value[CTRL_RATE] = target[0];
+      bus_write(ADDR_CTRL, ctrl_value);
+      repeat (delay_edges)
+        @(posedge hclk);
+      u_master.acquire();
+      u_master.clear_sequence();
+      u_master.add(ADDR_CTRL, 1'b0, 32'h0);
+      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      hreset_then_sequence(HRESET_MIN_CYCLES);
+      u_master.release_bus();
+      ctrl = u_master.sequence_rdata[0];
+      status = u_master.sequence_rdata[1];
+      if (u_master.sequence_resp[0] != OKAY || u_master.sequence_resp[1] != OKAY)
+        fail("first transfers after hresetn in a drop not answered OKAY");
+      if (ctrl !== {29'h0, status[ST_RATE_APPLIED], 2'b00})
+        fail($sformatf("hresetn %0d edges after CTRL.RATE: CTRL %h with RATE_APPLIED %0d", delay_edges, ctrl,
+                       status[ST_RATE_APPLIED]));
+      if (!row[ROW_RATE_FREE] && status[ST_RATE_APPLIED] !== (row[ROW_NEW_RATE] ? target[0] : applied_rate[0]))
+        fail("hresetn in a drop: the model's rate not applied");
+      $display("MEASURE hresetn %0d hclk edges after CTRL.RATE for rate %s: rate %s kept", delay_edges,
+               rate_name(target), rate_name(status[ST_RATE_APPLIED]));
+      applied_rate = status[ST_RATE_APPLIED];
+      u_monitor.active_rate = applied_rate;
+      u_monitor.expected_clock = applied_rate;
+      u_monitor.abandon();
+      for (int c = 0; c < 4; c++)
+        u_coef.set_state(c, CHAIN_NOT_VALID);
+      hold_rate(applied_rate, 640, "after hresetn in a drop");
+      check_reg(ADDR_CTRL, {29'h0, applied_rate[0], 2'b00}, 32'hFFFF_FFFF, "CTRL after hresetn in a drop");
+      check_nothing_runs("after hresetn in a drop");
+      write_config(tone_count, chain_mask);
+    endtask
+
+
+    // The clk_dp mux after the arrival edge: the drop, the apply and one more edge
+    // of the old clock pass, the old side stops at its second falling edge after
+    // the apply, and the new side starts after two falling edges of its own. The
+    // bench's ticks follow clk_dp this way, since it cannot see it.
+    task follow_mux(input int old_rate, input int new_rate);
+      if (old_rate == 0) begin
+        repeat (2) @(posedge clk_a);
+        repeat (2) @(negedge clk_a);
+      end else begin
+        repeat (2) @(posedge clk_b);
+        repeat (2) @(negedge clk_b);
+      end
+      u_monitor.active_rate = -1;
+      if (new_rate == 0)
+        repeat (2) @(negedge clk_a);
+      else
+        repeat (2) @(negedge clk_b);
+      u_monitor.active_rate = new_rate;
+    endtask
+
+    // A drop with a tone armed and nothing else in hand, and one strobe whose pin
+    // edge is the d-th clk_dp edge after the request's arrival. It is missed while
+    // the restarted run has not armed its first tone, and later starts that tone
+    // on the new rate's clock.
+    task drop_strobe_trial(input int d, output bit taken);
+      realtime stored;
+      realtime stored_seen;
+      real dp_period;
+      int old_rate;
+      int target;
+      int edges;
+      int index;
+      int starts;
+      int missed_before;
+      longint driven_edge;
+      old_rate = applied_rate;
+      target = 1 - old_rate;
+      starts = u_monitor.tone_starts;
+      missed_before = strobes_missed;
+      taken = 0;
+      wait_request_phase(stored, dp_period);
+      fork
+        request_measured(target, edges, stored_seen);
+        begin
+          do begin
+            @(dp_tick_event);
+            index = $rtoi($ceil(($realtime - DP_SKEW - stored) / dp_period));
+          end while (index < rate_arrival[old_rate]);
+          if (index != rate_arrival[old_rate])
+            fail($sformatf("drop at edge %0d, expected the arrival edge %0d", index, rate_arrival[old_rate]));
+
+          // The run restarts at the drop, so the next tone is the first tone of the first chain
+          applied_rate = target;
+          u_monitor.expected_clock = target;
+          u_monitor.new_run();
+          rate_changed();
+          fork
+            follow_mux(old_rate, target);
+          join_none
+          dp_wait(d - 2);
+          strobe_request = 1;
+          @(dp_tick_event);
+          driven_edge = u_monitor.edges[target];
+          strobes_sent++;
+          -> strobe_sent_event;
+          dp_wait(STROBE_WAIT);
+          taken = u_monitor.tone_starts != starts;
+          if (!taken) begin
+            strobes_missed++;
+            u_monitor.strobe_expired();
+          end
+        end
+      join
+      if (stored_seen - stored > 0.01 || stored - stored_seen > 0.01)
+        fail($sformatf("CTRL.RATE stored at %t, expected %t", stored_seen, stored));
+      if (edges < 0 || edges > RATE_APPLY_HCLK_MAX)
+        fail($sformatf("drop before a strobe %0d edges after it: RATE_APPLIED after %0d hclk edges, bound %0d", d,
+                       edges, RATE_APPLY_HCLK_MAX));
+      if (taken && (u_monitor.tone_clock != target || u_monitor.s_edge != driven_edge + 1))
+        fail($sformatf("strobe %0d edges after a drop: tone on the clock of rate %0d from edge %0d, expected rate %0d and edge %0d",
+                       d, u_monitor.tone_clock, u_monitor.s_edge, target, driven_edge + 1));
+      $display("MEASURE rate %s to %s, strobe %0d clk_dp edges after the drop: %s, RATE_APPLIED after %0d hclk edges",
+               rate_name(old_rate), rate_name(target), d, taken ? "first tone started at the new rate" : "missed", edges);
+      check_strobes_missed("strobe after a drop");
+      if (strobes_missed - missed_before != (taken ? 0 : 1))
+        fail("strobe after a drop counted twice");
+      if (taken) begin
+        wait (!u_monitor.in_tone);
+        dp_wait(2 * FIT_UPDATE_CYCLES);
+      end else begin
+        dp_wait(200);
+      end
+    endtask
+
+    // Strobe offsets from 5 to 20 edges after the drop, each from both rates. Every
+    // strobe before the first one that starts a tone is missed, and that one comes
+    // REARM_MIN or more edges after the arrival.
+    task drop_strobe_sweep();
+      int offsets [9] = '{5, 9, 12, 13, 14, 15, 16, 17, 20};
+      bit taken [2][9];
+      int first_taken;
+      int rate;
+      for (int i = 0; i < 9; i++)
+        for (int turn = 0; turn < 2; turn++) begin
+          rate = applied_rate;
+          drop_strobe_trial(offsets[i], taken[rate][i]);
+        end
+      for (int r = 0; r < 2; r++) begin
+        first_taken = -1;
+        for (int i = 0; i < 9; i++)
+          if (taken[r][i] && first_taken < 0)
+            first_taken = offsets[i];
+          else if (!taken[r][i] && first_taken >= 0)
+            fail($sformatf("rate %s to the other: strobe %0d edges after the drop missed after one at %0d started a tone",
+                           rate_name(r), offsets[i], first_taken));
+        if (first_taken < 0)
+          fail($sformatf("rate %s to the other: no strobe up to 20 edges after the drop started a tone", rate_name(r)));
+        else if (first_taken < REARM_MIN)
+          fail($sformatf("rate %s to the other: a strobe %0d edges after the drop started a tone, at the earliest %0d",
+                         rate_name(r), first_taken, REARM_MIN));
+        $display("MEASURE from rate %s the first strobe that starts the restarted run comes %0d clk_dp edges after the drop",
+                 rate_name(r), first_taken);
+      end
+    endtask
+
+    // A request during the first chain's solve. RATE_APPLIED keeps the old rate
+    // until the chain's coefficient update completes (coef_ready rises), is new
+    // within the bound for a solve in hand, and the run restarts.
+    task solve_trial();
+      logic [31:0] status;
+      int first;
+      int target;
+      int clock;
+      int after_rise;
+      longint request_edge;
+      realtime requested;
+      realtime ready_rise;
+      realtime applied_seen;
+      real bound_ns;
+      bit applied;
+      first = u_monitor.first_chain(chain_mask);
+      target = 1 - applied_rate;
+      strobe_hold = 0;
+      wait (u_monitor.in_tone && u_monitor.chain == first && u_monitor.tone_index == tone_count - 1 &&
+            !u_monitor.restart_pending);
+      strobe_hold = 1;
+      wait (!u_monitor.in_tone);
+      clock = u_monitor.tone_clock;
+
+      // The solve has started once the last result and its update are done
+      request_edge = u_monitor.last_capture_edge + L_CAP + RESULT_LATENCY_MAX + FIT_UPDATE_CYCLES + 64 +
+                     $urandom_range(0, 4000);
+      wait (u_monitor.edges[clock] >= request_edge);
+      if (coef_ready[first] !== 1'b0)
+        fail($sformatf("coef_ready[%0d] high before the chain's solve has ended", first));
+      ready_rise = 0;
+      fork
+        begin
+          @(posedge coef_ready[first]);
+          ready_rise = $realtime;
+        end
+      join_none
+      request_rate(target);
+      requested = $realtime;
+      bound_ns = (SOLVE_CYCLES + LOCK_DP_MAX) * u_monitor.edge_period(clock) +
+                 (LOCK_HCLK_MAX + RATE_APPLY_HCLK_MAX) * hclk_period;
+
+      // Sparse reads during the solve, then one in every hclk cycle
+      applied = 0;
+      while (!applied && ready_rise == 0 && $realtime < requested + bound_ns + 100) begin
+        for (int i = 0; i < 16 && ready_rise == 0; i++)
+          @(posedge hclk);
+        read_status(status);
+        applied = status[ST_RATE_APPLIED] === target[0];
+      end
+      applied_seen = $realtime;
+      while (!applied && $realtime < requested + bound_ns + 100) begin
+        u_master.acquire();
+        u_master.clear_sequence();
+        for (int i = 0; i < 16; i++)
+          u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+        u_master.run_sequence();
+        u_master.release_bus();
+        for (int i = 0; i < 16 && !applied; i++) begin
+          status = u_master.sequence_rdata[i];
+          applied = status[ST_RATE_APPLIED] === target[0];
+          applied_seen = u_master.sequence_accept[i];
+        end
+      end
+      if (!applied)
+        fail($sformatf("request during the solve: rate %s not applied within %0.0f ns", rate_name(target), bound_ns + 100));
+      else if (ready_rise == 0)
+        fail("request during the solve: rate applied before the chain's coefficient update completed");
+      else if (ready_rise < requested + 10 * hclk_period)
+        fail("request meant for the solve came after its coefficient update");
+      else if (applied_seen - requested > bound_ns)
+        fail($sformatf("request during the solve: rate applied %0.0f ns after it, bound %0.0f ns", applied_seen - requested,
+                       bound_ns));
+      after_rise = $rtoi((applied_seen - ready_rise) / hclk_period + 0.5);
+      $display("MEASURE rate %s to %s requested %0d cycles after the chain's last sample: update done %0.0f ns later, new rate read %0d hclk cycles after coef_ready rose, %0.0f ns in all (bound %0.0f)",
+               rate_name(applied_rate), rate_name(target), int'(request_edge - u_monitor.last_capture_edge),
+               ready_rise - requested, after_rise, applied_seen - requested, bound_ns);
+      switched(target);
+      strobe_hold = 0;
+    endtask
+
+    // With nothing in hand a withdrawal in the next transfer is a second request:
+    // both changes are applied, RATE_APPLIED may show the other rate briefly, the
+    // run restarts from its first tone and whether COEF_VALID clears is free
+    task quick_withdrawal_trial();
+      logic [31:0] status;
+      logic [31:0] valid_before;
+      logic [31:0] valid_after;
+      logic [31:0] value;
+      realtime stored;
+      int original;
+      int distance;
+      int seen_other;
+      int missed;
+      original = applied_rate;
+      bus_read(ADDR_COEF_VALID, valid_before);
+      if (valid_before == 0)
+        fail("withdrawal with nothing in hand: no chain valid before it");
+      value = 32'h0;
+      value[CTRL_IRQ_EN] = 1'b1;
+      value[CTRL_RATE] = ~original[0];
+      u_master.acquire();
+      u_master.clear_sequence();
+      u_master.add(ADDR_CTRL, 1'b1, value);
+      value[CTRL_RATE] = original[0];
+      u_master.add(ADDR_CTRL, 1'b1, value);
+      for (int i = 0; i < 16; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      u_master.run_sequence();
+      u_master.release_bus();
+      ctrl_value = value;
+      stored = u_master.sequence_accept[2];
+      seen_other = 0;
+      for (int i = 0; i < 18; i++)
+        if (u_master.sequence_resp[i] != OKAY)
+          fail($sformatf("withdrawal: transfer %0d answered %0d", i, u_master.sequence_resp[i]));
+      for (int i = 2; i < 18; i++) begin
+        status = u_master.sequence_rdata[i];
+        distance = $rtoi((u_master.sequence_accept[i] - stored) / hclk_period + 0.5);
+        if (status[ST_RATE_APPLIED] !== original[0]) begin
+          seen_other++;
+          if (distance >= RATE_APPLY_HCLK_MAX)
+            fail($sformatf("withdrawal: RATE_APPLIED at the other rate %0d hclk edges after it", distance));
+        end
+      end
+
+      // The run restarted at each change
+      u_monitor.new_run();
+      hold_rate(original, 640, "withdrawal with nothing in hand");
+      bus_read(ADDR_COEF_VALID, valid_after);
+      if (valid_after !== valid_before && valid_after !== 32'h0)
+        fail($sformatf("withdrawal: COEF_VALID %h, either %h or 0 expected", valid_after, valid_before));
+      if (valid_after == 32'h0)
+        rate_changed();
+      check_strobes_missed("withdrawal with nothing in hand");
+      $display("MEASURE rate %s to %s and back in consecutive transfers with nothing in hand: %0d STATUS reads showed rate %s, COEF_VALID %h then %h",
+               rate_name(original), rate_name(1 - original), seen_other, rate_name(1 - original), valid_before,
+               valid_after);
+    endtask
+
+    // A request after the strobe of a tone that then defers its third capture:
+    // with the strobes stopped the change waits, and ABORT ends the run, after
+    // which the rate is applied at once
+    task deferred_abort_trial();
+      logic [31:0] status;
+      logic [31:0] value;
+      int target;
+      int early;
+      int late;
+      bit finished;
+      target = 1 - applied_rate;
+      while (!(u_monitor.in_tone && !u_monitor.deferred_restart && expected_result(u_monitor.tone_index)[RES_DEFERRED]))
+        @(dp_tick_event);
+      strobe_hold = 1;
+      dp_wait($urandom_range(16, 400));
+      if (!u_monitor.in_tone || u_monitor.slot_done[0])
+        fail("request meant for slot 0 came after it");
+      request_rate(target);
+      wait (!u_monitor.in_tone);
+      if (!u_monitor.last_needs_restart_check || u_monitor.last_third_ruled_out)
+        fail("the tone of a deferred entry did not defer its third capture");
+      hold_rate(applied_rate, 3 * FIT_UPDATE_CYCLES, "deferred third capture, request after the strobe");
+      check_strobes_missed("deferred third capture before ABORT");
+
+      // ABORT keeps CTRL.RATE at the request
+      value = 32'h0;
+      value[CTRL_IRQ_EN] = 1'b1;
+      value[CTRL_RATE] = target[0];
+      value[CTRL_ABORT] = 1'b1;
+      bus_write(ADDR_CTRL, value);
+      early = 0;
+      late = 0;
+      finished = 0;
+      for (int round = 0; round < 8 && !finished; round++) begin
+        u_master.acquire();
+        u_master.clear_sequence();
+        for (int i = 0; i < 32; i++)
+          u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+        u_master.run_sequence();
+        u_master.release_bus();
+        for (int i = 0; i < 32 && !finished; i++) begin
+          status = u_master.sequence_rdata[i];
+          if (status[ST_RATE_APPLIED] === target[0] && status[ST_BUSY])
+            early++;
+          if (status[ST_RATE_APPLIED] !== target[0] && !status[ST_BUSY])
+            late++;
+          finished = status[ST_RATE_APPLIED] === target[0] && !status[ST_BUSY];
+        end
+      end
+      if (!finished)
+        fail($sformatf("ABORT with a deferred third capture: run not ended with rate %s applied (STATUS %h)",
+                       rate_name(target), status));
+      else if (status[ST_ABORTED] !== 1'b1 || status[ST_DONE] !== 1'b0)
+        fail($sformatf("STATUS %h after ABORT with a deferred third capture: ABORTED=1, DONE=0 expected", status));
+      if (early > 1)
+        fail($sformatf("rate %s applied before the abort's done event: %0d reads with it and BUSY", rate_name(target),
+                       early));
+      if (late > RATE_APPLY_HCLK_MAX)
+        fail($sformatf("rate %s applied %0d reads after BUSY cleared, bound %0d", rate_name(target), late,
+                       RATE_APPLY_HCLK_MAX));
+      $display("MEASURE rate %s to %s requested in slot 0 of a tone that deferred its third capture: held, then applied at ABORT (%0d reads early, %0d late)",
+               rate_name(applied_rate), rate_name(target), early, late);
+      u_monitor.abandon();
+      switched(target);
+      clear_status_flags();
+      check_nothing_runs("after ABORT with a deferred third capture");
+    endtask
+
+    task test_rate_drop();
+      bit taken;
+      watchdog_ns = 600_000;
+      power_up(0);
+      load_rate_rows();
+      rate_apply_worst = 0;
+      u_monitor.expected_clock = 0;
+
+      // Strobes stopped after a tone is armed, from each rate twice
+      load_case("modeswitch");
+      deferral_known = 1;
+      set_rate(0);
+      configure_case();
+      start_run(chain_mask);
+      start_strobes(0);
+      hold_after_next_tone();
+      stopped_trial("after tone 0");
+      dp_wait(200);
+      stopped_trial("on the restarted run's first tone");
+      strobe_hold = 0;
+      hold_after_next_tone();
+      hold_after_next_tone();
+      stopped_trial("after tone 1");
+      dp_wait($urandom_range(100, 400));
+      stopped_trial("on the restarted run's first tone");
+
+      // The request against the strobe, strobes after a drop and a request in the
+      // first chain's solve, then the run completes at the last rate
+      meet_sweep();
+      drop_strobe_sweep();
+      solve_trial();
+      wait_done(run_timeout(tone_count, chain_mask));
+      stop_strobes();
+      u_monitor.check_idle();
+      check_done(1, 1);
+
+      // A withdrawn request and the deferred third capture
+      load_case("deferred");
+      deferral_known = 1;
+      set_rate(0);
+      u_monitor.expected_clock = 0;
+      configure_case();
+      start_run(chain_mask);
+      start_strobes(0);
+      withdrawn_trial();
+      deferred_trial(0);
+      strobe_hold = 0;
+      hold_after_next_tone();
+      stopped_trial("in the deferred case");
+      strobe_hold = 0;
+      deferred_trial(1);
+      strobe_hold = 0;
+      wait_done(run_timeout(2 * tone_count, chain_mask));
+      stop_strobes();
+      u_monitor.check_idle();
+      check_done(1, 1);
+
+      // Again with a chain valid: a withdrawal with nothing in hand, then ABORT
+      // of a deferred third capture that holds a request
+      start_run(chain_mask);
+      start_strobes(0);
+      hold_after_next_tone();
+      quick_withdrawal_trial();
+      hold_after_next_tone();
+      stopped_trial("after the withdrawal");
+      strobe_hold = 0;
+      deferred_abort_trial();
+      stop_strobes();
+
+      // Each reset alone between a request and the applied rate
+      load_case("minimal");
+      deferral_known = 1;
+      configure_case();
+      for (int i = 0; i < 4; i++)
+        dp_reset_in_drop(0.5 + 3.5 * i + $urandom_range(0, 500) / 1000.0);
+      for (int k = 0; k < 6; k++)
+        fabric_reset_in_drop(k);
+      u_monitor.expected_clock = -1;
+      run_case("minimal", applied_rate);
+      print_figures();
+      $display("FIGURE rate_apply_hclk_cycles %0d", rate_apply_worst);
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -2178,6 +3048,7 @@
         "coef_update": test_coef_update();
         "status": test_status();
         "heldclock": test_heldclock();
+        "rate_drop": test_rate_drop();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
diff -ruN a/tb/iqc_tb_pkg.sv b/tb/iqc_tb_pkg.sv
--- a/tb/iqc_tb_pkg.sv
+++ b/tb/iqc_tb_pkg.sv
@@ -56,6 +56,35 @@
   localparam int SET_READ_MAX = 3072;
   localparam real DP_RESET_MIN_NS = 32.0;
   localparam int HRESET_MIN_CYCLES = 8;
+  localparam int RATE_APPLY_HCLK_MAX = 7;
+  localparam int RATE_SYNC_MAX = 3;
+  localparam int FIT_UPDATE_CYCLES = 992;
+  localparam int SOLVE_CYCLES = 12504;
+  localparam int REARM_MIN = 14;
+
+  // Lock handshake after a solve: the request's crossing and coef_ready low on
+  // hclk, the grant's crossing back and the fit's own cycles on clk_dp
+  localparam int LOCK_HCLK_MAX = 17;
+  localparam int LOCK_DP_MAX = 14;
+
+  // Rows of rate_requests.hex, the model's outcomes of rate requests
+  localparam int ROW_MEET = 0;
+  localparam int ROW_STOPPED = 5;
+  localparam int ROW_WITHDRAWN = 6;
+  localparam int ROW_DEFERRED = 7;
+  localparam int ROW_DECIDING = 8;
+  localparam int ROW_DP_RESET = 9;
+  localparam int ROW_FABRIC_RESET = 10;
+  localparam int RATE_ROWS = 11;
+
+  // Fields of a row
+  localparam int ROW_DROPPED = 4;
+  localparam int ROW_OLD_RATE_TONE = 5;
+  localparam int ROW_WAITS_FOR_STROBE = 6;
+  localparam int ROW_NEW_RATE = 7;
+  localparam int ROW_RATE_FREE = 8;
+  localparam int ROW_ABORTED = 9;
+  localparam int ROW_SAME_TONE_AGAIN = 10;
 
   // What the bench knows of a chain's coefficients
   localparam int CHAIN_UNKNOWN = 0;
diff -ruN a/tb/iqc_tone_monitor.sv b/tb/iqc_tone_monitor.sv
--- a/tb/iqc_tone_monitor.sv
+++ b/tb/iqc_tone_monitor.sv
@@ -36,6 +36,9 @@
   // applied rate the bench read
   int active_rate;
 
+  // Clock that every tone must start on, or -1 where the bench does not know it
+  int expected_clock = -1;
+
   // Strobe waiting for its tone
   bit      strobe_pending;
   longint  strobe_edges [2];
@@ -206,6 +209,15 @@
     return edges[clock] > 0 && edge_time[clock][edges[clock] % RING] == $realtime;
   endfunction
 
+  // Last rising edge of a clock and the period before it
+  function automatic realtime last_edge(input int clock);
+    return edge_time[clock][edges[clock] % RING];
+  endfunction
+
+  function automatic real edge_period(input int clock);
+    return edge_time[clock][edges[clock] % RING] - edge_time[clock][(edges[clock] - 1) % RING];
+  endfunction
+
   function automatic realtime time_of(input longint edge_number);
     return edge_time[tone_clock][edge_number % RING];
   endfunction
@@ -241,6 +253,8 @@
       clock = active_rate;
     end
     active_rate = clock;
+    if (expected_clock >= 0 && clock != expected_clock)
+      report($sformatf("tone started on the clock of rate %0d, the applied rate is %0d", clock, expected_clock));
 
     if (in_tone)
       report("tone started while the previous tone was still running");
