ECO 3: the testbench's test abort_stopped_clock, ABORT while a switch to a held clock has stopped clk_dp, with a START waiting beside it and written twice, from each rate, and clk_a held as clk_b can be

--- a/tb/iqc_tb.sv
+++ b/tb/iqc_tb.sv
@@ -9,7 +9,7 @@
   localparam int ERROR = 1;
 
   // The ECO's cases are the patched copy's, and runs start in the project's root
-  localparam string CASES = "build/eco2/src/tests/cases";
+  localparam string CASES = "build/eco3/src/tests/cases";
   localparam real DP_SKEW = 0.01;
   localparam real RESET_DRIVE_DELAY = 0.05;
   localparam int STROBE_WIDTH = 4;
@@ -29,6 +29,7 @@
   real  clk_b_phase;
   real  hclk_phase;
   realtime hclk_first_edge = 0;
+  bit   clk_a_held = 1'b0;
   bit   clk_b_held = 1'b0;
 
   // Ports
@@ -213,7 +214,8 @@
     wait (clocks_set);
     forever begin
       #(clk_a_period / 2.0);
-      clk_a = ~clk_a;
+      if (!clk_a_held || clk_a)
+        clk_a = ~clk_a;
     end
   end
 
@@ -3592,6 +3594,320 @@
       $display("FIGURE rate_apply_hclk_cycles %0d", rate_apply_worst);
     endtask
 
+    // -------------------------------------------------------------------------
+    // ABORT while clk_dp is stopped by a switch to a held clock
+
+    // Once the held clock runs, the run must end within this many hclk cycles:
+    // the mux's new side, the abort's synchronizer, ABORT and END take under 30
+    // clk_dp cycles (41 ns at rate B), and the done event reaches STATUS within
+    // 4 hclk cycles.
+    localparam int ABORT_END_HCLK_MAX = 24;
+    localparam int ABORT_WATCH_TICKS = 2000;
+
+    logic [31:0] abort_image [64][8];
+
+    task hold_clock(input int rate, input bit held);
+      if (rate == 0)
+        clk_a_held = held;
+      else
+        clk_b_held = held;
+    endtask
+
+    function string held_name(input int rate);
+      return rate == 0 ? "clk_a" : "clk_b";
+    endfunction
+
+    // Edge at which transfer i of the last sequence completed, in hclk cycles
+    // after transfer 0 completed
+    function int completion_edge(input int i);
+      realtime first;
+      realtime last;
+      first = u_master.sequence_accept[0] + (u_master.sequence_waits[0] + 1) * hclk_period;
+      last = u_master.sequence_accept[i] + (u_master.sequence_waits[i] + 1) * hclk_period;
+      return $rtoi((last - first) / hclk_period + 0.5);
+    endfunction
+
+    // Results entries from 'first' on, as they stand. Entries that no run has
+    // written read unknown, and stay so unless a run writes them.
+    task save_entries(input int first);
+      int resp;
+      for (int e = first; e < tone_count; e++)
+        for (int w = 0; w < 8; w++)
+          poll_word(ADDR_RESULT + 12'(32 * e + 4 * w), abort_image[e][w], resp);
+    endtask
+
+    task check_entries(input int first, input string what);
+      logic [31:0] value;
+      int resp;
+      int changed;
+      changed = 0;
+      for (int e = first; e < tone_count; e++)
+        for (int w = 0; w < 8; w++) begin
+          poll_word(ADDR_RESULT + 12'(32 * e + 4 * w), value, resp);
+          if (resp != OKAY)
+            fail($sformatf("%s: results entry %0d word %0d read answered %0d", what, e, w, resp));
+          else if (value !== abort_image[e][w]) begin
+            if (changed == 0)
+              fail($sformatf("%s: results entry %0d word %0d written after the abort, %h then %h", what, e, w,
+                             abort_image[e][w], value));
+            changed = changed + 1;
+          end
+        end
+      if (changed > 1)
+        fail($sformatf("%s: %0d results words written after the abort", what, changed));
+    endtask
+
+    // The held clock starts with the strobes on. The run must end marked aborted
+    // within the bound and start no tone. A run that goes on is followed to its
+    // end, so that the failure shows what it did.
+    task abort_outcome(input int rate, input int first_entry, input string what);
+      logic [31:0] status;
+      logic [31:0] expected;
+      logic [31:0] valid;
+      realtime released;
+      int starts;
+      int cycles;
+      bit ended;
+
+      starts = u_monitor.tone_starts;
+      u_monitor.active_rate = rate;
+      u_monitor.expected_clock = rate;
+      start_strobes(0);
+      hold_clock(rate, 0);
+      released = $realtime;
+
+      // STATUS in every hclk cycle
+      u_master.acquire();
+      u_master.clear_sequence();
+      for (int i = 0; i < 2 * ABORT_END_HCLK_MAX; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      u_master.run_sequence();
+      u_master.release_bus();
+      ended = 0;
+      cycles = -1;
+      for (int i = 0; i < 2 * ABORT_END_HCLK_MAX && !ended; i++) begin
+        status = u_master.sequence_rdata[i];
+        ended = status[ST_BUSY] === 1'b0;
+        cycles = $rtoi((u_master.sequence_accept[i] + hclk_period - released) / hclk_period + 0.5);
+      end
+      expected = 32'h0;
+      expected[ST_ABORTED] = 1'b1;
+      expected[ST_RATE_APPLIED] = rate[0];
+      if (!ended) begin
+        fail($sformatf("%s: STATUS %h %0d hclk cycles after %s started, BUSY=0 and ABORTED=1 expected", what,
+                       status, cycles, held_name(rate)));
+      end else begin
+        $display("ABORT %s: run ended %0d hclk cycles after %s started", what, cycles, held_name(rate));
+        if ((status & ~(32'h1 << ST_DP_CLK_RUN)) !== expected)
+          fail($sformatf("%s: STATUS %h as BUSY cleared, %h expected (DP_CLK_RUN free)", what, status, expected));
+        else if (cycles > ABORT_END_HCLK_MAX)
+          fail($sformatf("%s: run ended %0d hclk cycles after %s started, bound %0d", what, cycles, held_name(rate),
+                         ABORT_END_HCLK_MAX));
+      end
+
+      if (ended) begin
+        dp_wait(ABORT_WATCH_TICKS);
+      end else begin
+        wait_done(run_timeout(tone_count, chain_mask));
+        read_status(status);
+        bus_read(ADDR_COEF_VALID, valid);
+        fail($sformatf("%s: the run went on, %0d tones started, STATUS %h and COEF_VALID %h at its end", what,
+                       u_monitor.tone_starts - starts, status, valid));
+      end
+      stop_strobes();
+      if (!ended) begin
+        if (status[ST_BUSY])
+          abort_run();
+        u_monitor.abandon();
+        clear_status_flags();
+        return;
+      end
+
+      if (u_monitor.tone_starts != starts)
+        fail($sformatf("%s: %0d tones started after the abort", what, u_monitor.tone_starts - starts));
+      expected[ST_DP_CLK_RUN] = 1'b1;
+      check_reg(ADDR_STATUS, expected, 32'hFFFF_FFFF, {what, ": STATUS after the strobes"});
+      if (irq !== 1'b0)
+        fail($sformatf("%s: irq high after the abort", what));
+      check_entries(first_entry, what);
+      check_coefficients(what);
+      clear_status_flags();
+      check_nothing_runs(what);
+    endtask
+
+    // Case 1: a switch to the held clock with nothing in hand stops clk_dp. A
+    // START that DP_CLK_RUN still lets through and an ABORT then wait in their
+    // synchronizers, and reach the sequencer in the same cycle. One sequence of
+    // transfers places the CTRL writes at fixed hclk edges and reads STATUS in
+    // the cycles between them.
+    task abort_with_waiting_start(input int target);
+      logic [31:0] status;
+      logic [31:0] expected;
+      int start_edge;
+      int start_index;
+      int abort_index;
+      int fell;
+      string what;
+
+      what = $sformatf("START and ABORT waiting for the held %s (case 1, rate %s to %s)", held_name(target),
+                       rate_name(applied_rate), rate_name(target));
+      save_entries(0);
+      clear_status_flags();
+      hold_clock(target, 1);
+      #(4.0);
+
+      // Edge 0 completes the rate write, a STATUS read takes one cycle and a
+      // transfer after a write two
+      start_edge = 9 + (seed + target) % 6;
+      ctrl_value = 32'h0;
+      ctrl_value[CTRL_IRQ_EN] = 1'b1;
+      ctrl_value[CTRL_RATE] = target[0];
+      u_master.acquire();
+      u_master.clear_sequence();
+      u_master.add(ADDR_CTRL, 1'b1, ctrl_value);
+      for (int i = 0; i < start_edge - 2; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      start_index = u_master.sequence_count;
+      u_master.add(ADDR_CTRL, 1'b1, ctrl_value | 32'h1);
+      for (int i = 0; i < 14; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      abort_index = u_master.sequence_count;
+      u_master.add(ADDR_CTRL, 1'b1, ctrl_value | 32'h2);
+      while (u_master.sequence_count < 64)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      u_monitor.new_run();
+      u_master.run_sequence();
+      u_master.release_bus();
+
+      for (int i = 0; i < 64; i++)
+        if (u_master.sequence_resp[i] != OKAY)
+          fail($sformatf("%s: transfer %0d answered %0d", what, i, u_master.sequence_resp[i]));
+      status = u_master.sequence_rdata[start_index + 1];
+      expected = 32'h0;
+      expected[ST_BUSY] = 1'b1;
+      expected[ST_DP_CLK_RUN] = 1'b1;
+      expected[ST_RATE_APPLIED] = target[0];
+      if (status !== expected)
+        fail($sformatf("%s: STATUS %h in the transfer after START, %h expected", what, status, expected));
+
+      // clk_dp stopped before START, since DP_CLK_RUN falls 16 hclk cycles or
+      // more after the stop
+      fell = -1;
+      for (int i = start_index + 1; i < 64 && fell < 0; i++)
+        if (u_master.sequence_rdata[i][ST_DP_CLK_RUN] === 1'b0)
+          fell = completion_edge(i);
+      if (fell < 0)
+        fail($sformatf("%s: DP_CLK_RUN still 1 at edge %0d", what, completion_edge(63)));
+      else if (fell - completion_edge(start_index) >= 16)
+        fail($sformatf("%s: DP_CLK_RUN read 0 from edge %0d, so START at edge %0d may have come before clk_dp stopped",
+                       what, fell, completion_edge(start_index)));
+      for (int i = abort_index + 1; i < 64; i++)
+        if (u_master.sequence_rdata[i][ST_BUSY] !== 1'b1 || u_master.sequence_rdata[i][ST_DONE] !== 1'b0) begin
+          fail($sformatf("%s: STATUS %h at edge %0d with clk_dp stopped, BUSY=1 and DONE=0 expected", what,
+                         u_master.sequence_rdata[i], completion_edge(i)));
+          break;
+        end
+      status = u_master.sequence_rdata[63];
+      expected[ST_DP_CLK_RUN] = 1'b0;
+      if (status !== expected)
+        fail($sformatf("%s: STATUS %h at edge %0d, %h expected", what, status, completion_edge(63), expected));
+      $display("ABORT %s: START at hclk edge %0d, ABORT at %0d, DP_CLK_RUN 0 from %0d, STATUS %h at %0d", what,
+               completion_edge(start_index), completion_edge(abort_index), fell, status, completion_edge(63));
+
+      applied_rate = target;
+      rate_changed();
+      abort_outcome(target, 0, what);
+    endtask
+
+    // Case 2: a run at the applied rate has started two tones when the strobes
+    // stop and the other rate is asked for with its clock held. The change waits
+    // for tone 1's work, the run restarts and clk_dp stops. Two ABORTs are then
+    // written the given number of hclk cycles apart.
+    task abort_twice_stopped(input int distance);
+      logic [31:0] status;
+      realtime deadline;
+      int target;
+      int starts;
+      int apart;
+      int second;
+      string what;
+
+      target = 1 - applied_rate;
+      what = $sformatf("two ABORTs %0d hclk cycles apart with %s held (case 2, rate %s to %s)", distance,
+                       held_name(target), rate_name(applied_rate), rate_name(target));
+      if (expected_result(1)[RES_DEFERRED])
+        fail($sformatf("%s: tone 1 defers its third capture, so the change would wait for a strobe", what));
+      clear_status_flags();
+      starts = u_monitor.tone_starts;
+      start_run(chain_mask);
+      start_strobes(0);
+      wait (u_monitor.tone_starts >= starts + 2);
+      strobe_hold = 1;
+      save_entries(2);
+
+      hold_clock(target, 1);
+      request_rate(target);
+      deadline = $realtime + 40000;
+      do begin
+        hclk_wait(8);
+        read_status(status);
+      end while (status[ST_DP_CLK_RUN] !== 1'b0 && $realtime < deadline);
+      if (status[ST_DP_CLK_RUN] !== 1'b0 || status[ST_BUSY] !== 1'b1 || status[ST_RATE_APPLIED] !== target[0])
+        fail($sformatf("%s: STATUS %h after the rate request, BUSY=1, DP_CLK_RUN=0 and rate %s expected", what,
+                       status, rate_name(target)));
+      if (u_monitor.in_tone || u_monitor.tone_starts != starts + 2)
+        fail($sformatf("%s: %0d tones started before clk_dp stopped, 2 expected", what,
+                       u_monitor.tone_starts - starts));
+      applied_rate = target;
+      u_monitor.new_run();
+      rate_changed();
+      stop_strobes();
+
+      // STATUS reads between the ABORTs: after a write a transfer takes two
+      // cycles, after a read one
+      u_master.acquire();
+      u_master.clear_sequence();
+      u_master.add(ADDR_CTRL, 1'b1, ctrl_value | 32'h2);
+      for (int i = 0; i < distance - 2; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      second = u_master.sequence_count;
+      u_master.add(ADDR_CTRL, 1'b1, ctrl_value | 32'h2);
+      for (int i = 0; i < 2; i++)
+        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
+      u_master.run_sequence();
+      u_master.release_bus();
+      for (int i = 0; i < u_master.sequence_count; i++) begin
+        if (u_master.sequence_resp[i] != OKAY)
+          fail($sformatf("%s: transfer %0d answered %0d", what, i, u_master.sequence_resp[i]));
+        else if (!u_master.sequence_write[i] && (u_master.sequence_rdata[i][ST_BUSY] !== 1'b1 ||
+                                                 u_master.sequence_rdata[i][ST_DP_CLK_RUN] !== 1'b0))
+          fail($sformatf("%s: STATUS %h between the ABORTs, BUSY=1 and DP_CLK_RUN=0 expected", what,
+                         u_master.sequence_rdata[i]));
+      end
+      apart = completion_edge(second);
+      if (apart != distance)
+        fail($sformatf("%s: the ABORTs completed %0d hclk cycles apart", what, apart));
+      $display("ABORT %s: second ABORT %0d hclk cycles after the first", what, apart);
+      abort_outcome(target, 2, what);
+    endtask
+
+    // Case 1 from each rate, then case 2 at 2, 7 and 60 hclk cycles from each
+    task test_abort_stopped_clock();
+      watchdog_ns = 2_000_000;
+      power_up(0);
+      load_case("minimal");
+      deferral_known = 1;
+      set_rate(0);
+      configure_case();
+      abort_with_waiting_start(1);
+      abort_with_waiting_start(0);
+      for (int turn = 0; turn < 2; turn++) begin
+        abort_twice_stopped(2);
+        abort_twice_stopped(7);
+        abort_twice_stopped(60);
+      end
+    endtask
+
     task run_test();
       case (test_name)
         "workload": test_workload();
@@ -3608,6 +3924,7 @@
         "heldclock": test_heldclock();
         "rate_drop": test_rate_drop();
         "strobe_interval": test_strobe_interval();
+        "abort_stopped_clock": test_abort_stopped_clock();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
     endtask
