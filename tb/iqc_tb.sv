// Holsworthy-IQC top-level testbench
`timescale 1ns/1ps

module iqc_tb;
  import iqc_tb_pkg::*;

  // Response codes of iqc_ahb_master
  localparam int OKAY = 0;
  localparam int ERROR = 1;

  localparam string CASES = "tests/cases";
  localparam real DP_SKEW = 0.01;
  localparam real RESET_DRIVE_DELAY = 0.05;
  localparam int STROBE_WIDTH = 4;
  localparam int STROBE_WAIT = L_TONE + 4;
  localparam int REPORT_LIMIT = 20;
  localparam real CLOCK_STOP_SLACK = 0.002;
  localparam real ARMED_RELEASE_NS = 5000.0;

  // Clocks
  logic clk_a;
  logic clk_b;
  logic hclk;
  logic scan_clk;
  real  clk_a_period;
  real  clk_b_period;
  real  hclk_period;
  real  clk_b_phase;
  real  hclk_phase;
  realtime hclk_first_edge = 0;
  bit   clk_b_held = 1'b0;

  // Ports
  logic        dp_rst_n;
  logic        hresetn;
  logic [31:0] lb_data;
  logic        lb_valid;
  logic        tdd_strobe;
  logic [31:0] tone_data;
  logic        tone_valid;
  logic [1:0]  rf_chain;
  logic [1:0]  rf_lo_phase;
  logic        rf_lb_en;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        coef_rd_en;
  logic [4:0]  coef_rd_addr;
  logic [45:0] coef_rd_tx;
  logic [45:0] coef_rd_rx;
  logic        coef_rd_valid;
  logic [3:0]  coef_ready;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  int changes_on_a;
  int changes_on_b;
  bit checks_on = 1'b0;

  // A single-slave bus: the slave's hreadyout is the bus hready
  assign hready = hreadyout;

  iqc_top dut (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .scan_clk(scan_clk),
    .dp_rst_n(dp_rst_n),
    .lb_data(lb_data),
    .lb_valid(lb_valid),
    .tdd_strobe(tdd_strobe),
    .tone_data(tone_data),
    .tone_valid(tone_valid),
    .rf_chain(rf_chain),
    .rf_lo_phase(rf_lo_phase),
    .rf_lb_en(rf_lb_en),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hresetn(hresetn),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_tx(coef_rd_tx),
    .coef_rd_rx(coef_rd_rx),
    .coef_rd_valid(coef_rd_valid),
    .coef_ready(coef_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  iqc_ahb_master u_master (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hresp(hresp),
    .hrdata(hrdata)
  );

  iqc_ahb_checker u_ahb_checker (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .allow_unknown_rdata(u_master.allow_unknown_rdata),
    .enable(checks_on)
  );

  iqc_loopback u_loopback (
    .tone_data(tone_data),
    .tone_valid(tone_valid),
    .rf_lo_phase(rf_lo_phase),
    .lb_data(lb_data),
    .lb_valid(lb_valid)
  );

  iqc_tone_monitor u_monitor (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .tone_data(tone_data),
    .tone_valid(tone_valid),
    .rf_chain(rf_chain),
    .rf_lo_phase(rf_lo_phase),
    .rf_lb_en(rf_lb_en),
    .lb_valid(lb_valid),
    .changes_on_a(changes_on_a),
    .changes_on_b(changes_on_b)
  );

  iqc_coef_reader u_coef (
    .hclk(hclk),
    .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr),
    .coef_rd_tx(coef_rd_tx),
    .coef_rd_rx(coef_rd_rx),
    .coef_rd_valid(coef_rd_valid),
    .coef_ready(coef_ready)
  );

  iqc_port_checker u_ports (
    .clk_a(clk_a),
    .clk_b(clk_b),
    .hclk(hclk),
    .tone_data(tone_data),
    .tone_valid(tone_valid),
    .rf_chain(rf_chain),
    .rf_lo_phase(rf_lo_phase),
    .rf_lb_en(rf_lb_en),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .coef_rd_tx(coef_rd_tx),
    .coef_rd_rx(coef_rd_rx),
    .coef_rd_valid(coef_rd_valid),
    .coef_ready(coef_ready),
    .scan_out(scan_out),
    .allow_unknown_rdata(u_master.allow_unknown_rdata),
    .active_rate(u_monitor.active_rate),
    .enable(checks_on),
    .changes_on_a(changes_on_a),
    .changes_on_b(changes_on_b)
  );

  // ---------------------------------------------------------------------------
  // Clocks. clk_b and hclk start at an offset so that no clk_b edge meets a
  // clk_a edge or a bench drive point while clk_a and clk_b edges share a
  // 226 ps grid, as they do at 904.2 ps. At 813.8 ps their rising edges share
  // only a 2 ps grid, so with an odd offset they meet every 551.892 ns. The
  // offsets are kept because the clock mux must meet coincident edges too, and
  // at such an edge the port checker and the tone monitor take the clock that
  // the bench runs clk_dp on.

  bit clocks_set = 1'b0;

  initial begin
    clk_a = 1'b0;
    wait (clocks_set);
    forever begin
      #(clk_a_period / 2.0);
      clk_a = ~clk_a;
    end
  end

  initial begin
    clk_b = 1'b0;
    wait (clocks_set);
    #(clk_b_phase);
    forever begin
      #(clk_b_period / 2.0);
      if (!clk_b_held || clk_b)
        clk_b = ~clk_b;
    end
  end

  initial begin
    hclk = 1'b0;
    wait (clocks_set);
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
      if (hclk && hclk_first_edge == 0)
        hclk_first_edge = $realtime;
    end
  end

  initial begin
    tdd_strobe = 1'b0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
  end

  // Resets follow the test steps' variables from a process of this module,
  // 1 ps later, because a simulator may not re-evaluate the design's
  // combinational logic after a write made in the test class
  logic hresetn_drive;
  logic dp_rst_n_drive;

  initial begin
    hresetn_drive = 1'b0;
    dp_rst_n_drive = 1'b0;
    hresetn = 1'b0;
    dp_rst_n = 1'b0;
  end

  always @(hresetn_drive) begin
    #(0.001);
    hresetn = hresetn_drive;
  end

  always @(dp_rst_n_drive) begin
    #(0.001);
    dp_rst_n = dp_rst_n_drive;
  end

  // ---------------------------------------------------------------------------
  // Errors and the verdict

  int    errors;
  string first_error;
  string test_name;
  int    seed;
  realtime watchdog_ns = 0;

  task automatic fail(input string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("%t %s", $realtime, message);
    if (errors <= REPORT_LIMIT)
      $display("ERROR %t %s", $realtime, message);
  endtask

  function automatic int total_errors();
    return errors + u_ahb_checker.errors + u_monitor.errors + u_coef.errors + u_ports.errors;
  endfunction

  task automatic finish_test();
    int total;
    total = total_errors();
    $display("STROBES driven by the ticks %0d, shortest %0.3f ns (minimum %0.3f)", strobes_driven, strobe_shortest,
             strobe_min_ns());
    $display("SUMMARY test=%s seed=%0d time=%0t errors=%0d (bench %0d, ahb %0d, tone %0d, coef %0d, ports %0d) transfers=%0d",
             test_name, seed, $realtime, total, errors, u_ahb_checker.errors, u_monitor.errors,
             u_coef.errors, u_ports.errors, u_ahb_checker.transfers);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      if (errors > 0)
        $display("first bench error: %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    wait (watchdog_ns > 0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_test();
  end

  // ---------------------------------------------------------------------------
  // clk_dp ticks: the bench acts just after each edge of the clock that the
  // datapath runs on. The tone monitor switches it when a tone starts on the
  // other clock, and the bench when it sees a new applied rate.

  longint dp_cycle = 0;
  event    dp_tick_event;
  bit      strobe_request = 1'b0;
  int      strobe_high_ticks = 0;

  always @(posedge clk_a) begin
    #(DP_SKEW);
    if (u_monitor.active_rate == 0)
      dp_tick();
  end

  always @(posedge clk_b) begin
    #(DP_SKEW);
    if (u_monitor.active_rate == 1)
      dp_tick();
  end

  task automatic dp_tick();
    dp_cycle++;
    u_monitor.step();
    u_loopback.step(u_monitor.chain, u_monitor.tone_index);
    if (strobe_request) begin
      strobe_request = 0;
      tdd_strobe <= 1'b1;
      strobe_high_ticks = STROBE_WIDTH;
      u_monitor.strobe_driven();
    end else if (strobe_high_ticks > 1) begin
      strobe_high_ticks--;
    end else if (strobe_high_ticks == 1 && $realtime - strobe_rise >= strobe_min_ns() - 0.001) begin
      strobe_high_ticks = 0;
      tdd_strobe <= 1'b0;
      strobes_driven++;
    end
    -> dp_tick_event;
  endtask

  // Rising edges of clk_a (0) and clk_b (1) and the simulated periods, which
  // are whole picoseconds (814 ps for a period of 813.8 ps)
  realtime rise_time [2] = '{0, 0};
  real     rise_period [2] = '{0, 0};

  always @(posedge clk_a)
    note_rise(0);

  always @(posedge clk_b)
    note_rise(1);

  task automatic note_rise(input int clock);
    real nominal;
    nominal = clock == 0 ? clk_a_period : clk_b_period;
    if (rise_time[clock] > 0 && $realtime - rise_time[clock] < 1.5 * nominal)
      rise_period[clock] = $realtime - rise_time[clock];
    rise_time[clock] = $realtime;
  endtask

  // Strobe length. The ports allow 5 clk_a or 3 clk_b cycles. The bench holds
  // each strobe for the longer of the two, also when a rate switch falls
  // inside it, so no strobe can hide in the clk_dp pause of a switch. The
  // pause sweep drives the shortest strobe the ports allow and a shorter one,
  // and marks both. Its strobes follow gap_strobe_drive 1 ps later, from a
  // process of this module, as the resets do.
  realtime strobe_rise = 0;
  int      strobes_driven = 0;
  real     strobe_shortest = 0;
  bit      sweep_strobe = 1'b0;
  logic    gap_strobe_drive = 1'b0;

  always @(gap_strobe_drive) begin
    #(0.001);
    tdd_strobe = gap_strobe_drive;
  end

  function automatic real strobe_min_ns();
    real on_a;
    real on_b;
    on_a = 5 * (rise_period[0] > 0 ? rise_period[0] : clk_a_period);
    on_b = 3 * (rise_period[1] > 0 ? rise_period[1] : clk_b_period);
    return on_a > on_b ? on_a : on_b;
  endfunction

  always @(tdd_strobe) begin
    if (tdd_strobe === 1'b1) begin
      strobe_rise = $realtime;
    end else if (tdd_strobe === 1'b0 && strobe_rise > 0 && !sweep_strobe) begin
      if (strobe_shortest == 0 || $realtime - strobe_rise < strobe_shortest)
        strobe_shortest = $realtime - strobe_rise;
      if ($realtime - strobe_rise < strobe_min_ns() - 0.001)
        fail($sformatf("strobe high for %0.3f ns, the minimum is %0.3f ns", $realtime - strobe_rise, strobe_min_ns()));
    end
  end

  task automatic dp_wait(input int ticks);
    repeat (ticks)
      @(dp_tick_event);
  endtask

  task automatic hclk_wait(input int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // Bench state

  // Case files
  logic [31:0]  params [16];
  logic [27:0]  case_tones [64];
  logic [255:0] case_results [64];
  logic [91:0]  case_coef [32];
  string        case_name;
  int           tone_count;
  logic [3:0]   chain_mask;
  int           case_rate;
  logic [3:0]   expected_fit_fail;

  // Configuration
  logic [31:0] ctrl_value;
  int          applied_rate;

  // Strobes
  bit     strobes_on;
  bit     strobe_hold;
  bit     strobe_on_result;
  int     strobe_period;
  int     strobe_gap;
  int     strobe_retry;
  int     strobes_sent;
  int     strobes_missed;
  int     final_maybe_missed;
  bit     deferral_known;
  event   strobe_sent_event;

  localparam int FINAL_NO = 0;
  localparam int FINAL_DONE = 1;
  localparam int FINAL_MAYBE = 2;

  // Runs
  realtime lock_after_last_tone;
  longint  run_start_cycle;
  int      perf_set_worst;
  int      perf_latency_worst;
  int      slot_span_seen;
  int      runs_checked;
  int      coef_saved_state [4];

  // Result polling
  bit      poller_on;
  bit      poller_running;
  real     port_latency_worst;
  localparam int WORKLOAD_STROBE_PERIOD = 3450;

  // What the tone table holds
  logic [27:0] tone_image [64];

  // Test steps. They live in a class so that the simulator compiles each
  // step once instead of expanding it at every call.
  class iqc_steps;

    // -------------------------------------------------------------------------
    // Resets. hresetn is driven just after an hclk edge, dp_rst_n at any time.

    task hreset_assert();
      @(posedge hclk);
      #(RESET_DRIVE_DELAY);
      hresetn_drive = 1'b0;
    endtask

    task hreset_release();
      @(posedge hclk);
      #(RESET_DRIVE_DELAY);
      hresetn_drive = 1'b1;
    endtask

    task dp_reset_pulse(input real length_ns);
      dp_rst_n_drive = 1'b0;
      #(length_ns);
      dp_rst_n_drive = 1'b1;
    endtask

    // -------------------------------------------------------------------------
    // Bus access

    task bus_transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                      output logic [31:0] rdata, output int resp, input logic [2:0] size = HSIZE_WORD);
      int waits;
      u_master.acquire();
      u_master.transfer(addr, write, wdata, rdata, resp, waits, size);
      u_master.release_bus();
    endtask

    task bus_write(input logic [11:0] addr, input logic [31:0] data, input int expected = OKAY);
      logic [31:0] unused;
      int resp;
      bus_transfer(addr, 1'b1, data, unused, resp);
      if (resp != expected)
        fail($sformatf("write %h <= %h: response %0d, expected %0d", addr, data, resp, expected));
    endtask

    task bus_read(input logic [11:0] addr, output logic [31:0] data, input int expected = OKAY);
      int resp;
      bus_transfer(addr, 1'b0, 32'h0, data, resp);
      if (expected >= 0 && resp != expected)
        fail($sformatf("read %h: response %0d, expected %0d", addr, resp, expected));
    endtask

    task check_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                   input string what);
      logic [31:0] value;
      bus_read(addr, value);
      if ((value & mask) !== (expected & mask))
        fail($sformatf("%s: %h reads %h, expected %h (mask %h)", what, addr, value, expected, mask));
    endtask

    task read_status(output logic [31:0] status);
      bus_read(ADDR_STATUS, status);
    endtask

    // -------------------------------------------------------------------------
    // Case files

    task load_case(input string name);
      string dir;
      dir = {CASES, "/", name};
      case_name = name;
      for (int i = 0; i < 16; i++)
        params[i] = 32'hFFFF_FFFF;
      $readmemh({dir, "/params.hex"}, params);
      $readmemh({dir, "/tones.hex"}, case_tones);
      $readmemh({dir, "/results.hex"}, case_results);
      $readmemh({dir, "/coef.hex"}, case_coef);
      u_loopback.load(dir);
      u_monitor.load(dir);
      tone_count = params[0];
      chain_mask = params[1][3:0];
      case_rate = params[8];
      expected_fit_fail = params[9][3:0];
      if (params[0] === 32'hFFFF_FFFF || tone_count < 8 || tone_count > 64 || chain_mask == 0)
        fail($sformatf("case %s: params.hex missing or unreadable", name));
      $display("CASE %s: %0d tones, mask %b, rate %0d, fit fail %b, third %0d, deferred %0d", name,
               tone_count, chain_mask, case_rate, expected_fit_fail, params[10], params[11]);
    endtask

    function int last_chain_of(input logic [3:0] mask);
      for (int c = 3; c >= 0; c--)
        if (mask[c])
          return c;
      return -1;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration

    task write_config(input int count, input logic [3:0] mask);
      bus_write(ADDR_TONE_COUNT, count);
      bus_write(ADDR_CHAIN_MASK, mask);
      bus_write(ADDR_SETTLE_A, params[2]);
      bus_write(ADDR_SETTLE_B, params[3]);
      bus_write(ADDR_GUARD_A, params[4]);
      bus_write(ADDR_GUARD_B, params[5]);
      bus_write(ADDR_COND_THRESH, params[6]);
      bus_write(ADDR_PIVOT_FLOOR, params[7]);
      check_reg(ADDR_TONE_COUNT, count, 32'hFFFF_FFFF, "TONE_COUNT");
      check_reg(ADDR_CHAIN_MASK, mask, 32'hFFFF_FFFF, "CHAIN_MASK");
      check_reg(ADDR_SETTLE_A, params[2] & 32'hFFFF, 32'hFFFF_FFFF, "SETTLE_A");
      check_reg(ADDR_SETTLE_B, params[3] & 32'hFFFF, 32'hFFFF_FFFF, "SETTLE_B");
      check_reg(ADDR_GUARD_A, params[4] & 32'h3FFFF, 32'hFFFF_FFFF, "GUARD_A");
      check_reg(ADDR_GUARD_B, params[5] & 32'h3FFFF, 32'hFFFF_FFFF, "GUARD_B");
      check_reg(ADDR_COND_THRESH, params[6] & 32'hFFFF, 32'hFFFF_FFFF, "COND_THRESH");
      check_reg(ADDR_PIVOT_FLOOR, params[7], 32'hFFFF_FFFF, "PIVOT_FLOOR");
      u_monitor.configure(params[2], params[3], params[4], params[5], count, mask);
    endtask

    task write_tones(input int count);
      for (int k = 0; k < count; k++)
        bus_write(ADDR_TONE + 12'(4 * k), {4'h0, case_tones[k]});
      for (int k = 0; k < count; k++)
        check_reg(ADDR_TONE + 12'(4 * k), {4'h0, case_tones[k]}, 32'hFFFF_FFFF, "TONE");
    endtask

    task configure_case(input int count = -1, input logic [3:0] mask = 4'h0);
      if (count < 0)
        count = tone_count;
      if (mask == 4'h0)
        mask = chain_mask;
      write_config(count, mask);
      write_tones(count);
    endtask

    // Every chain's valid bit clears when the applied rate changes
    task rate_changed();
      for (int c = 0; c < 4; c++)
        u_coef.set_state(c, CHAIN_NOT_VALID);
    endtask

    // Requests a rate and waits until the sequencer applies it
    task set_rate(input int rate, input int timeout_ns = 20000);
      logic [31:0] status;
      realtime deadline;
      ctrl_value = 32'h0;
      ctrl_value[CTRL_IRQ_EN] = 1'b1;
      ctrl_value[CTRL_RATE] = rate[0];
      bus_write(ADDR_CTRL, ctrl_value);
      if (rate == applied_rate)
        return;
      for (int c = 0; c < 4; c++)
        u_coef.set_state(c, CHAIN_UNKNOWN);
      deadline = $realtime + timeout_ns;
      do begin
        hclk_wait(8);
        read_status(status);
      end while (status[ST_RATE_APPLIED] != rate[0] && $realtime < deadline);
      if (status[ST_RATE_APPLIED] != rate[0]) begin
        fail($sformatf("rate %0d not applied within %0d ns", rate, timeout_ns));
        return;
      end
      applied_rate = rate;
      u_monitor.active_rate = rate;
      rate_changed();
      hclk_wait(4);
      check_reg(ADDR_COEF_VALID, 32'h0, 32'hFFFF_FFFF, "COEF_VALID after a rate change");
    endtask

    // -------------------------------------------------------------------------
    // Strobes. In periodic mode a strobe follows the last one after a fixed
    // number of cycles, like a TDD frame. Otherwise a strobe follows the end of
    // each tone, and a missed one is repeated. Either way strobes stop after the
    // run's last tone, so every strobe falls inside the run and STROBES_MISSED
    // must equal the bench's own count.
    //
    // With strobe_on_result the next tone starts in the cycle in which the
    // tone that just ended presents its result. Its results entry is written
    // L_CAP + the result latency after its last sample's pin edge, and PERF0
    // read at the tone's end gives the worst latency so far. A tone whose
    // latency is below the worst (a third capture) simply starts later.

    function int final_state();
      int last_index;
      last_index = tone_count - 1;
      if (u_monitor.restart_pending || u_monitor.in_tone || !u_loopback.empty())
        return FINAL_NO;
      if (u_monitor.last_chain != last_chain_of(chain_mask) || u_monitor.last_index != last_index)
        return FINAL_NO;
      if (!u_monitor.last_needs_restart_check)
        return FINAL_DONE;
      if (deferral_known)
        return case_results[last_index][RES_DEFERRED] ? FINAL_NO : FINAL_DONE;
      return u_monitor.last_third_ruled_out ? FINAL_DONE : FINAL_MAYBE;
    endfunction

    task send_strobe(output bit taken);
      int starts;
      starts = u_monitor.tone_starts;
      strobe_request = 1;
      @(dp_tick_event);
      strobes_sent++;
      -> strobe_sent_event;
      dp_wait(STROBE_WAIT);
      taken = u_monitor.tone_starts != starts;
      if (!taken) begin
        strobes_missed++;
        u_monitor.strobe_expired();
      end
    endtask

    task strobe_process();
      longint last_strobe;
      int idle_ticks;
      bit taken;
      bit missed_last;
      int state;
      int completed;
      longint result_edge;
      logic [31:0] perf0;

      last_strobe = dp_cycle;
      idle_ticks = 0;
      missed_last = 0;
      completed = u_monitor.tones_completed;
      result_edge = -1;
      while (strobes_on) begin
        @(dp_tick_event);
        if (u_monitor.in_tone || !u_loopback.empty())
          idle_ticks = 0;
        else
          idle_ticks++;

        // Edge at which the ended tone's result is presented
        if (strobe_on_result && u_monitor.tones_completed != completed) begin
          completed = u_monitor.tones_completed;
          result_edge = -1;
          if (!u_monitor.last_needs_restart_check || u_monitor.last_third_ruled_out) begin
            bus_read(ADDR_PERF0, perf0);
            if (perf0[31:16] != 0)
              result_edge = u_monitor.last_capture_edge + L_CAP + perf0[31:16] - 1;
          end
        end

        if (strobe_hold)
          continue;
        state = final_state();
        if (state == FINAL_DONE || (state == FINAL_MAYBE && final_maybe_missed > 0))
          continue;
        if (strobe_period > 0) begin
          if (dp_cycle < last_strobe + strobe_period)
            continue;
        end else begin
          if (idle_ticks < strobe_gap)
            continue;
          if (missed_last && dp_cycle < last_strobe + strobe_retry)
            continue;
          // The strobe driven after the next edge is in the pin flop one edge later
          if (result_edge >= 0 && u_monitor.edges[u_monitor.tone_clock] < result_edge - 2)
            continue;
        end
        result_edge = -1;
        last_strobe = dp_cycle;
        send_strobe(taken);
        missed_last = !taken;
        if (!taken && state == FINAL_MAYBE)
          final_maybe_missed++;
      end
    endtask

    task start_strobes(input int period, input int gap = 16, input int retry = 256, input bit on_result = 0);
      strobe_on_result = on_result;
      strobe_period = period;
      strobe_gap = gap;
      strobe_retry = retry;
      strobes_sent = 0;
      strobes_missed = 0;
      final_maybe_missed = 0;
      strobe_hold = 0;
      strobes_on = 1;
      fork
        strobe_process();
      join_none
    endtask

    task stop_strobes();
      strobes_on = 0;
      dp_wait(STROBE_WAIT + 2);
    endtask

    // -------------------------------------------------------------------------
    // Runs

    task start_run(input logic [3:0] mask);
      send_start(mask);

      // Strobes only once the run is active on the datapath
      wait_chain_active();
    endtask

    task send_start(input logic [3:0] mask);
      logic [31:0] status;
      ctrl_value = 32'h0;
      ctrl_value[CTRL_IRQ_EN] = 1'b1;
      ctrl_value[CTRL_RATE] = applied_rate[0];
      u_monitor.new_run();
      for (int c = 0; c < 4; c++) begin
        coef_saved_state[c] = u_coef.chain_state[c];
        if (mask[c] && u_coef.chain_state[c] != CHAIN_UPDATING)
          u_coef.set_state(c, CHAIN_UNKNOWN);
      end

      // START and a STATUS read in the next transfer
      u_master.acquire();
      u_master.clear_sequence();
      u_master.add(ADDR_CTRL, 1'b1, ctrl_value | 32'h1);
      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.run_sequence();
      status = u_master.sequence_rdata[1];
      if (u_master.sequence_resp[0] != OKAY || u_master.sequence_resp[1] != OKAY)
        fail("START or the STATUS read after it not answered OKAY");
      u_master.release_bus();
      if (status[ST_BUSY] !== 1'b1 || status[ST_DONE] !== 1'b0 || status[ST_START_ERR] !== 1'b0)
        fail($sformatf("STATUS %h in the transfer after START: BUSY=1, DONE=0, START_ERR=0 expected", status));
      run_start_cycle = dp_cycle;
    endtask

    task wait_chain_active();
      logic [31:0] status;
      realtime deadline;
      deadline = $realtime + 2000;
      do begin
        hclk_wait(4);
        read_status(status);
      end while (status[15:12] == 4'h0 && status[ST_BUSY] && $realtime < deadline);
      if (status[15:12] == 4'h0)
        fail($sformatf("no chain in progress after START (STATUS %h)", status));
    endtask

    task wait_done(input realtime timeout_ns);
      realtime deadline;
      deadline = $realtime + timeout_ns;
      while (irq !== 1'b1 && $realtime < deadline)
        @(posedge hclk);
      if (irq !== 1'b1)
        fail($sformatf("run of case %s not done within %0.0f ns", case_name, timeout_ns));
    endtask

    // Timeout for a whole run: every tone in about two guard periods at rate B
    function realtime run_timeout(input int count, input logic [3:0] mask);
      return 1.3563 * (10000.0 * count * $countones(mask) + 20000.0) + 20000.0;
    endfunction

    task check_perf();
      logic [31:0] perf0;
      logic [31:0] perf1;
      int slot_span;
      int set_span;
      bus_read(ADDR_PERF0, perf0);
      bus_read(ADDR_PERF1, perf1);
      slot_span = perf1[15:0];
      set_span = perf1[31:16];
      $display("PERF case %s: worst set read %0d, worst result latency %0d, last slot span %0d, last set span %0d",
               case_name, perf0[15:0], perf0[31:16], slot_span, set_span);
      if (slot_span != 1024 && slot_span != 512)
        fail($sformatf("last slot read span %0d: 1024 at one lane, 512 at two", slot_span));
      if (slot_span_seen == 0)
        slot_span_seen = slot_span;
      else if (slot_span != slot_span_seen)
        fail($sformatf("slot read span %0d, earlier %0d", slot_span, slot_span_seen));
      if (set_span != 2 * slot_span && set_span != 3 * slot_span)
        fail($sformatf("last set read span %0d is not two or three slot spans of %0d", set_span, slot_span));
      if (perf0[15:0] < set_span || perf0[15:0] > 3 * slot_span)
        fail($sformatf("worst set read span %0d outside %0d to %0d", perf0[15:0], set_span, 3 * slot_span));
      if (perf0[31:16] == 0)
        fail("worst result latency 0");
      if (perf0[15:0] > perf_set_worst)
        perf_set_worst = perf0[15:0];
      if (perf0[31:16] > perf_latency_worst)
        perf_latency_worst = perf0[31:16];
    endtask

    // Results table: every word of every entry the run wrote
    task check_results(input bit flags_exact);
      logic [31:0] word;
      logic [255:0] entry;
      logic [255:0] expected;
      int third;
      int deferred;
      int mismatches;
      third = 0;
      deferred = 0;
      mismatches = 0;
      for (int e = 0; e < tone_count; e++) begin
        for (int w = 0; w < 8; w++) begin
          bus_read(ADDR_RESULT + 12'(32 * e + 4 * w), word);
          entry[32 * w +: 32] = word;
        end
        expected = case_results[e];
        if (!flags_exact) begin
          entry[RES_DEFERRED] = 1'b0;
          expected[RES_DEFERRED] = 1'b0;
        end
        if (entry !== expected) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("case %s entry %0d: got %h, expected %h", case_name, e, entry, expected));
        end
        third += entry[RES_THREE];
        deferred += entry[RES_DEFERRED];
      end
      if (mismatches > 4)
        fail($sformatf("case %s: %0d results entries differ", case_name, mismatches));
      if (third != params[10])
        fail($sformatf("case %s: %0d entries with THREE, %0d expected", case_name, third, params[10]));
      if (flags_exact && deferred != params[11])
        fail($sformatf("case %s: %0d entries with DEFERRED, %0d expected", case_name, deferred, params[11]));
      if (flags_exact && u_monitor.deferred_restarts != params[11])
        fail($sformatf("case %s: %0d deferred restarts at the ports, %0d expected", case_name,
                       u_monitor.deferred_restarts, params[11]));
    endtask

    // Coefficient port: every address, against what the bench expects of each chain
    task check_coefficients(input string what);
      logic valid;
      logic [45:0] tx;
      logic [45:0] rx;
      logic [3:0] valid_mask;
      for (int a = 0; a < 32; a++)
        u_coef.read(5'(a), valid, tx, rx);
      valid_mask = 4'h0;
      for (int c = 0; c < 4; c++)
        valid_mask[c] = u_coef.chain_state[c] == CHAIN_VALID;
      check_reg(ADDR_COEF_VALID, {28'h0, valid_mask}, 32'hFFFF_FFFF, {"COEF_VALID ", what});
      if (coef_ready !== valid_mask)
        fail($sformatf("%s: coef_ready %b, expected %b", what, coef_ready, valid_mask));
    endtask

    // After a run: what each chain of the mask holds now
    task settle_coefficients(input logic [3:0] mask, input logic [3:0] failed);
      logic [91:0] words [8];
      for (int c = 0; c < 4; c++) begin
        if (!mask[c])
          continue;
        if (failed[c]) begin
          u_coef.set_state(c, coef_saved_state[c]);
        end else begin
          for (int t = 0; t < 8; t++)
            words[t] = case_coef[c * 8 + t];
          u_coef.set_valid(c, words);
        end
      end
    endtask

    task check_done(input bit flags_exact, input bit strobes_exact, input bit results_known = 1,
                    input bit rate_changed_after = 0);
      logic [31:0] status;
      logic [31:0] expected;
      logic [31:0] missed;

      read_status(status);
      expected = 32'h0;
      expected[ST_DONE] = 1'b1;
      expected[ST_DP_CLK_RUN] = 1'b1;
      expected[ST_RATE_APPLIED] = applied_rate[0];
      expected[ST_FIT_FAIL] = |expected_fit_fail;
      expected[11:8] = expected_fit_fail;
      if (status !== expected)
        fail($sformatf("case %s: STATUS %h at the end of the run, expected %h", case_name, status, expected));
      if (irq !== 1'b1)
        fail("irq low with DONE and IRQ_EN set");

      bus_read(ADDR_STROBES_MISSED, missed);
      $display("STROBES case %s: %0d sent, %0d missed at the ports, STROBES_MISSED %0d", case_name,
               strobes_sent, strobes_missed, missed);
      if (strobes_exact && missed !== strobes_missed)
        fail($sformatf("STROBES_MISSED %0d, the bench saw %0d strobes start no tone", missed, strobes_missed));

      check_perf();
      if (results_known)
        check_results(flags_exact);
      if (rate_changed_after)
        rate_changed();
      else
        settle_coefficients(chain_mask, expected_fit_fail);
      check_coefficients({"after case ", case_name});

      // DONE clears by W1C, and irq follows a cycle later
      bus_write(ADDR_STATUS, 32'hA);
      hclk_wait(2);
      #(0.2);
      if (irq !== 1'b0)
        fail("irq still high after DONE was cleared");
      check_reg(ADDR_STATUS, {20'h0, expected_fit_fail, 8'h0}, 32'h0000_0F8F, "STATUS after clearing DONE and FIT_FAIL");
      runs_checked++;
    endtask

    // One case from configuration to checks
    task run_case(input string name, input int rate = -1, input int period = 0, input int guard_a = -1,
                  input bit on_result = 0);
      bit exact;
      load_case(name);
      if (guard_a >= 0)
        params[4] = guard_a;
      if (rate < 0)
        rate = case_rate;
      exact = rate == case_rate;
      deferral_known = exact;
      set_rate(rate);
      configure_case();
      start_run(chain_mask);
      start_strobes(period, 16, 256, on_result);
      wait_done(run_timeout(tone_count, chain_mask));
      stop_strobes();
      u_monitor.check_idle();
      check_done(exact, 1);
    endtask

    // -------------------------------------------------------------------------
    // Start-up

    task power_up(input bit minimum_lengths);
      dp_rst_n_drive = 1'b0;
      hresetn_drive = 1'b0;
      test_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = 16'h0;
      applied_rate = 0;
      if (minimum_lengths) begin
        // Both resets together at their minimum lengths, released at random phases
        #(DP_RESET_MIN_NS + $urandom_range(0, 999) / 1000.0);
        dp_rst_n_drive = 1'b1;
        repeat (HRESET_MIN_CYCLES - $rtoi(DP_RESET_MIN_NS / hclk_period))
          @(posedge hclk);
        hreset_release();
      end else begin
        #(100.0 + $urandom_range(0, 999) / 1000.0);
        dp_rst_n_drive = 1'b1;
        hreset_release();
      end
      checks_on = 1;
      hclk_wait(8);
      wait_dp_out_of_reset();
    endtask

    task wait_dp_out_of_reset();
      logic [31:0] status;
      realtime deadline;
      deadline = $realtime + 500;
      do begin
        read_status(status);
      end while (status[ST_DP_RESET] && $realtime < deadline);
      if (status[ST_DP_RESET] || !status[ST_DP_CLK_RUN])
        fail($sformatf("datapath not out of reset: STATUS %h", status));
    endtask

    // -------------------------------------------------------------------------
    // Result polling
    // of its tone's slot 1 until the new word appears.

    task poll_word(input logic [11:0] addr, output logic [31:0] value, output int resp);
      u_master.acquire();
      u_master.allow_unknown_rdata = 1'b1;
      u_master.read(addr, value, resp);
      @(posedge hclk);
      #(0.3);
      u_master.allow_unknown_rdata = 1'b0;
      u_master.release_bus();
    endtask

    task result_poller();
      int next;
      int chain;
      int index;
      logic [11:0] addr;
      logic [31:0] snapshot;
      logic [31:0] value;
      int resp;
      real latency;
      bit seen;
      poller_running = 1;
      next = 0;
      while (poller_on) begin
        if (next >= u_monitor.started_chain.size()) begin
          dp_wait(32);
          continue;
        end
        chain = u_monitor.started_chain[next];
        index = u_monitor.started_index[next];
        next++;
        addr = ADDR_RESULT + 12'(32 * index + 24);
        poll_word(addr, snapshot, resp);

        // Wait for slot 1 of this tone, or for a later tone
        while (poller_on && next >= u_monitor.started_chain.size() &&
               !(u_monitor.in_tone && u_monitor.slot_done[1]) && u_monitor.in_tone)
          dp_wait(8);

        seen = 0;
        while (poller_on && !seen) begin
          poll_word(addr, value, resp);
          if (resp != OKAY)
            fail($sformatf("poll of results entry %0d answered %0d", index, resp));
          if (value === snapshot)
            continue;
          seen = 1;
          latency = ($realtime - u_monitor.last_capture_time[chain][index]) / u_monitor.capture_period[chain][index];
          if (value[16] !== 1'b1 || value[21:20] !== chain[1:0])
            fail($sformatf("results entry %0d changed to word 6 = %h, not a chain %0d entry", index, value, chain));
          if (chain == last_chain_of(chain_mask) && value !== case_results[index][223:192])
            fail($sformatf("results entry %0d word 6 = %h while polled, expected %h", index, value, case_results[index][223:192]));
          if (latency > port_latency_worst)
            port_latency_worst = latency;
        end
      end
      poller_running = 0;
    endtask

    // -------------------------------------------------------------------------
    // Tests

    task print_figures();
      if (runs_checked == 0)
        return;
      $display("FIGURE set_read_cycles %0d", perf_set_worst);
      $display("FIGURE result_latency_cycles %0d", perf_latency_worst);
      $display("FIGURE strobe_to_tone_cycles %0d", u_monitor.latency_worst);
    endtask

    // Sustained sweep: TDD strobes at a fixed period, every result polled
    task test_workload();
      longint cycles;
      int period;
      watchdog_ns = 1_000_000;
      power_up(0);
      load_case("workload");
      deferral_known = 1;
      set_rate(case_rate);
      configure_case();
      start_run(chain_mask);
      // +strobe_period moves the frame period for measurements of the tone interval
      if (!$value$plusargs("strobe_period=%d", period))
        period = WORKLOAD_STROBE_PERIOD;
      start_strobes(period);
      port_latency_worst = 0;
      poller_on = 1;
      fork
        result_poller();
      join_none
      wait_done(run_timeout(tone_count, chain_mask));
      cycles = dp_cycle - run_start_cycle;
      poller_on = 0;
      wait (poller_running == 0);
      stop_strobes();
      u_monitor.check_idle();
      check_done(1, 1);
      if (perf_latency_worst > port_latency_worst)
        fail($sformatf("PERF0 result latency %0d above the ports' bound %0.1f", perf_latency_worst, port_latency_worst));
      print_figures();
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE result_latency_port_cycles %0d", $rtoi($ceil(port_latency_worst)));
      $display("FIGURE strobes_missed %0d", strobes_missed);
    endtask

    // Every tone after the first two starts in the cycle of the previous
    // tone's result, then PERF0 is held against the ports' view of a latency
    task test_third();
      watchdog_ns = 400_000;
      power_up(0);
      run_case("third", -1, 0, -1, 1);
      latency_in_perf0();
      print_figures();
    endtask

    // PERF0 holds the worst result latency since START, so once tone 1's entry
    // is written PERF0 is at least the latency that the polls bound it by. A
    // tone with a third capture has the shorter latency (1,318 cycles against
    // 1,373 at one lane), so COND_THRESH is set at tone 1's conditioning
    // figure: tone 0 takes a third capture, tone 1 does not, and tone 1 sets
    // the worst. The results no longer follow the case, so the run is aborted
    // after the check.
    task latency_in_perf0();
      logic [11:0] addr;
      logic [31:0] old_word;
      logic [31:0] value;
      logic [31:0] perf0;
      logic [15:0] kappa0;
      logic [15:0] kappa1;
      int resp;
      int starts;
      int floor_cycles;
      realtime asked;
      realtime last_old;
      realtime deadline;

      load_case("modeswitch");
      kappa0 = case_results[0][207:192];
      kappa1 = case_results[1][207:192];
      if (kappa0 >= kappa1)
        fail($sformatf("case %s: tone 0's conditioning figure %h not below tone 1's %h", case_name, kappa0, kappa1));
      params[6] = {16'h0, kappa1};
      deferral_known = 0;
      configure_case(tone_count, 4'h2);
      chain_mask = 4'h2;
      addr = ADDR_RESULT + 12'(32 * 1 + 24);
      bus_read(addr, old_word);
      starts = u_monitor.tone_starts;
      start_run(4'h2);
      start_strobes(0);

      // Tone 1's last capture, then its results entry polled until it changes
      wait (u_monitor.tone_starts == starts + 2 && u_monitor.in_tone && u_monitor.slot_done[1]);
      last_old = 0;
      deadline = $realtime + 20000;
      do begin
        asked = $realtime;
        poll_word(addr, value, resp);
        if (value === old_word)
          last_old = asked;
      end while (value === old_word && resp == OKAY && $realtime < deadline);
      bus_read(ADDR_PERF0, perf0);
      if (value[15:0] !== kappa1 || value[17] !== 1'b0)
        fail($sformatf("tone 1's results word 6 %h: conditioning figure %h and no third capture expected", value, kappa1));
      if (value === old_word || last_old <= u_monitor.last_capture_time[1][1]) begin
        fail("tone 1's results entry not seen to change after its last capture");
      end else begin
        floor_cycles = $rtoi((last_old - u_monitor.last_capture_time[1][1]) / u_monitor.capture_period[1][1]) - L_CAP;
        $display("PERF worst result latency %0d after tone 1's result, the polls bound it below by %0d",
                 perf0[31:16], floor_cycles);
        if (perf0[31:16] < floor_cycles)
          fail($sformatf("PERF0 worst result latency %0d, below tone 1's %0d seen at the ports", perf0[31:16],
                         floor_cycles));
      end
      stop_traffic();
      abort_run();
      check_coefficients("after the aborted run");
    endtask

    // The third case's captures fit again when GUARD_A has bit 16 set over the
    // deferred case's 3,200, so the whole 18-bit field must reach the sequencer
    task test_deferred();
      watchdog_ns = 500_000;
      power_up(0);
      run_case("deferred");
      run_case("third", 0, 0, 32'h1_0000 + 32'd3200);
      print_figures();
    endtask

    task test_tones64();
      watchdog_ns = 800_000;
      power_up(0);
      u_loopback.configure_stalls(1, 8, 5);
      run_case("tones64");
      u_loopback.configure_stalls(0, 0, 0);
      run_case("minimal");
      print_figures();
    endtask

    task test_samefreq_band100();
      watchdog_ns = 900_000;
      power_up(0);
      run_case("minimal");
      run_case("samefreq");
      run_case("band100", 1);
      print_figures();
    endtask

    // hresetn for the given cycles, with the queued transfers starting in the
    // first cycle after its release
    // -------------------------------------------------------------------------
    // Shared steps of the register and reset tests

    task hreset_then_sequence(input int cycles);
      hreset_assert();
      repeat (cycles - 1)
        @(posedge hclk);
      fork
        begin
          @(posedge hclk);
          #(RESET_DRIVE_DELAY);
          hresetn_drive = 1'b1;
        end
        u_master.run_sequence();
      join
    endtask

    // CTRL write and read-back as the first transfers after hresetn
    task hreset_with_first_access(input int cycles, input logic [31:0] ctrl);
      u_master.acquire();
      u_master.clear_sequence();
      u_master.add(ADDR_CTRL, 1'b1, ctrl);
      u_master.add(ADDR_CTRL, 1'b0, 32'h0);
      hreset_then_sequence(cycles);
      if (u_master.sequence_resp[0] != OKAY || u_master.sequence_resp[1] != OKAY)
        fail($sformatf("first transfers after hresetn answered %0d and %0d", u_master.sequence_resp[0],
                       u_master.sequence_resp[1]));
      else if (u_master.sequence_rdata[1] !== ctrl)
        fail($sformatf("CTRL written %h in the first transfer after hresetn reads %h", ctrl, u_master.sequence_rdata[1]));
      u_master.release_bus();
      for (int c = 0; c < 4; c++)
        u_coef.set_state(c, CHAIN_NOT_VALID);
    endtask

    // STATUS read in the first hclk cycle after dp_rst_n rises
    task first_access_after_dp_reset(input bit was_busy);
      logic [31:0] status;
      @(posedge dp_rst_n);
      bus_read(ADDR_STATUS, status);
      if (status[ST_BUSY] !== 1'b0 || (was_busy && status[ST_ABORTED] !== 1'b1))
        fail($sformatf("STATUS %h in the first cycle after dp_rst_n: BUSY=0%s expected", status,
                       was_busy ? ", ABORTED=1" : ""));
    endtask

    // After DP_RESET returns to 0 the first table access reaches the tables
    task wait_dp_reset_cleared();
      logic [31:0] status;
      int polls;
      polls = 0;
      do begin
        read_status(status);
        polls++;
      end while (status[ST_DP_RESET] && polls < 40);
      if (status[ST_DP_RESET])
        fail("DP_RESET still 1 long after dp_rst_n rose");
    endtask

    task check_outputs_quiet(input string what);
      if (tone_valid !== 1'b0 || rf_lb_en !== 1'b0 || tone_data !== 32'h0)
        fail($sformatf("%s: tone_valid %b rf_lb_en %b tone_data %h, all 0 expected", what, tone_valid, rf_lb_en, tone_data));
    endtask

    // No run goes on: STATUS idle and a strobe starts no tone
    task check_nothing_runs(input string what);
      logic [31:0] status;
      bit taken;
      hclk_wait(16);
      read_status(status);
      if (status[ST_BUSY] !== 1'b0 || status[15:12] !== 4'h0 || status[ST_DONE] !== 1'b0)
        fail($sformatf("%s: STATUS %h, no run expected", what, status));
      send_strobe(taken);
      if (taken)
        fail($sformatf("%s: a strobe started a tone with no run", what));
      check_outputs_quiet(what);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high", what));
    endtask

    task clear_status_flags();
      bus_write(ADDR_STATUS, 32'h8E);
    endtask

    // Abort and wait for the done event
    task abort_run();
      logic [31:0] status;
      realtime deadline;
      ctrl_value[CTRL_START] = 1'b0;
      bus_write(ADDR_CTRL, ctrl_value | 32'h2);
      deadline = $realtime + 20000;
      do begin
        hclk_wait(8);
        read_status(status);
      end while (status[ST_BUSY] && $realtime < deadline);
      if (status[ST_BUSY] || status[ST_ABORTED] !== 1'b1)
        fail($sformatf("STATUS %h after ABORT: BUSY=0, ABORTED=1 expected", status));
      u_monitor.abandon();
      for (int c = 0; c < 4; c++)
        if (u_coef.chain_state[c] == CHAIN_UNKNOWN)
          u_coef.set_state(c, coef_saved_state[c]);
      clear_status_flags();
    endtask

    // -------------------------------------------------------------------------
    // Registers, refusals and back-to-back transfers

    task check_refused_start(input string what);
      logic [31:0] status;
      bus_write(ADDR_CTRL, ctrl_value | 32'h1);
      read_status(status);
      if (status[ST_START_ERR] !== 1'b1 || status[ST_BUSY] !== 1'b0)
        fail($sformatf("%s: STATUS %h after START, START_ERR=1 and BUSY=0 expected", what, status));
      bus_write(ADDR_STATUS, 32'h0);
      check_reg(ADDR_STATUS, 32'h4, 32'h4, {what, ": START_ERR kept by a W1C write of 0"});
      bus_write(ADDR_STATUS, 32'h4);
      check_reg(ADDR_STATUS, 32'h0, 32'h5, {what, ": START_ERR cleared by W1C"});
    endtask

    task check_write_pair(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                          input logic [31:0] second = ~value);
      u_master.acquire();
      u_master.clear_sequence();
      u_master.add(addr, 1'b1, value);
      u_master.add(addr, 1'b0, 32'h0);
      u_master.add(addr, 1'b1, second);
      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.add(addr, 1'b0, 32'h0);
      u_master.run_sequence();
      u_master.release_bus();
      for (int i = 0; i < 5; i++)
        if (u_master.sequence_resp[i] != OKAY)
          fail($sformatf("back-to-back transfer %0d on %h answered %0d", i, addr, u_master.sequence_resp[i]));
      if (u_master.sequence_rdata[1] !== (value & mask))
        fail($sformatf("read right after writing %h to %h returned %h", value & mask, addr, u_master.sequence_rdata[1]));
      if (u_master.sequence_rdata[4] !== (second & mask))
        fail($sformatf("%h reads %h after writing %h", addr, u_master.sequence_rdata[4], second & mask));
    endtask

    // START and the transfers right after it, at the applied rate
    task check_start_sequences();
      logic [31:0] status;
      logic [31:0] ctrl;
      ctrl = {28'h0, 1'b1, applied_rate[0], 2'b01};

      // START, then a configuration write in the next transfer
      u_master.acquire();
      u_master.clear_sequence();
      u_master.add(ADDR_CTRL, 1'b1, ctrl);
      u_master.add(ADDR_TONE_COUNT, 1'b1, 32'd9);
      u_master.run_sequence();
      u_master.release_bus();
      if (u_master.sequence_resp[0] != OKAY || u_master.sequence_resp[1] != ERROR)
        fail($sformatf("START then a TONE_COUNT write: responses %0d %0d, OKAY then ERROR expected",
                       u_master.sequence_resp[0], u_master.sequence_resp[1]));
      check_reg(ADDR_TONE_COUNT, tone_count, 32'hFFFF_FFFF, "TONE_COUNT after a refused write");
      abort_run();

      // START, STATUS, then a configuration write two transfers after START
      for (int c = 0; c < 4; c++)
        coef_saved_state[c] = u_coef.chain_state[c];
      u_master.acquire();
      u_master.clear_sequence();
      u_master.add(ADDR_CTRL, 1'b1, ctrl);
      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.add(ADDR_CHAIN_MASK, 1'b1, 32'h3);
      u_master.add(ADDR_TONE + 12'h4, 1'b1, {4'h0, case_tones[3]});
      u_master.add(ADDR_CTRL, 1'b1, ctrl);
      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.run_sequence();
      u_master.release_bus();
      status = u_master.sequence_rdata[1];
      if (status[ST_BUSY] !== 1'b1 || status[ST_DONE] !== 1'b0)
        fail($sformatf("STATUS %h in the transfer after START", status));
      if (u_master.sequence_resp[2] != ERROR)
        fail("CHAIN_MASK write two transfers after START not refused");
      if (u_master.sequence_resp[3] != ERROR)
        fail("TONE write while BUSY not refused");
      if (u_master.sequence_resp[4] != OKAY)
        fail("START while BUSY not answered OKAY");
      status = u_master.sequence_rdata[5];
      if (status[ST_START_ERR] !== 1'b1 || status[ST_BUSY] !== 1'b1)
        fail($sformatf("STATUS %h after START while BUSY: START_ERR=1 and BUSY=1 expected", status));
      check_reg(ADDR_CHAIN_MASK, chain_mask, 32'hFFFF_FFFF, "CHAIN_MASK after a refused write");
      check_reg(ADDR_TONE + 12'h4, {4'h0, case_tones[1]}, 32'hFFFF_FFFF, "TONE[1] after a refused write");
      wait_chain_active();
      abort_run();
    endtask

    task test_status();
      logic [31:0] value;
      logic [31:0] status;
      int resp;
      watchdog_ns = 300_000;
      power_up(0);

      // Reset values
      check_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
      check_reg(ADDR_STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS reset value");
      check_reg(ADDR_TONE_COUNT, 32'd0, 32'hFFFF_FFFF, "TONE_COUNT reset value");
      check_reg(ADDR_CHAIN_MASK, 32'd0, 32'hFFFF_FFFF, "CHAIN_MASK reset value");
      check_reg(ADDR_SETTLE_A, 32'd64, 32'hFFFF_FFFF, "SETTLE_A reset value");
      check_reg(ADDR_SETTLE_B, 32'd48, 32'hFFFF_FFFF, "SETTLE_B reset value");
      check_reg(ADDR_GUARD_A, 32'd8192, 32'hFFFF_FFFF, "GUARD_A reset value");
      check_reg(ADDR_GUARD_B, 32'd6144, 32'hFFFF_FFFF, "GUARD_B reset value");
      check_reg(ADDR_COND_THRESH, 32'h8000, 32'hFFFF_FFFF, "COND_THRESH reset value");
      check_reg(ADDR_PIVOT_FLOOR, 32'd448, 32'hFFFF_FFFF, "PIVOT_FLOOR reset value");
      check_reg(ADDR_COEF_VALID, 32'h0, 32'hFFFF_FFFF, "COEF_VALID reset value");
      check_reg(ADDR_STROBES_MISSED, 32'h0, 32'hFFFF_FFFF, "STROBES_MISSED reset value");
      check_reg(ADDR_PERF0, 32'h0, 32'hFFFF_FFFF, "PERF0 reset value");
      check_reg(ADDR_PERF1, 32'h0, 32'hFFFF_FFFF, "PERF1 reset value");

      // Field widths, and a read right after a write sees the write
      check_write_pair(ADDR_TONE_COUNT, 32'hFFFF_FF55, 32'h7F);
      check_write_pair(ADDR_CHAIN_MASK, 32'h5A5A_5A5A, 32'hF);
      check_write_pair(ADDR_SETTLE_A, 32'hA5A5_1234, 32'hFFFF);
      check_write_pair(ADDR_SETTLE_B, 32'h1234_A5A5, 32'hFFFF);
      check_write_pair(ADDR_GUARD_A, 32'hFFFD_5555, 32'h3FFFF);
      check_write_pair(ADDR_GUARD_B, 32'h0002_AAAA, 32'h3FFFF);
      check_write_pair(ADDR_COND_THRESH, 32'h8765_4321, 32'hFFFF);
      check_write_pair(ADDR_PIVOT_FLOOR, 32'hDEAD_BEEF, 32'hFFFF_FFFF);
      bus_write(ADDR_CTRL, 32'hFFFF_FFF8);
      check_reg(ADDR_CTRL, 32'h8, 32'hFFFF_FFFF, "CTRL keeps IRQ_EN alone");
      bus_write(ADDR_CTRL, 32'h2);
      check_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL after ABORT while idle");
      check_reg(ADDR_STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS after ABORT while idle");

      // Read-only and unmapped addresses, sizes and alignment
      bus_write(ADDR_COEF_VALID, 32'hF, ERROR);
      bus_write(ADDR_STROBES_MISSED, 32'hFFFF, ERROR);
      bus_write(ADDR_PERF0, 32'h1, ERROR);
      bus_write(ADDR_PERF1, 32'h1, ERROR);
      bus_write(ADDR_RESULT, 32'h1, ERROR);
      bus_write(ADDR_RESULT + 12'h7FC, 32'h1, ERROR);
      check_reg(ADDR_COEF_VALID, 32'h0, 32'hFFFF_FFFF, "COEF_VALID after a refused write");
      check_reg(ADDR_STROBES_MISSED, 32'h0, 32'hFFFF_FFFF, "STROBES_MISSED after a refused write");
      bus_read(12'h038, value, ERROR);
      bus_read(12'h3FC, value, ERROR);
      bus_read(12'h500, value, ERROR);
      bus_write(12'h100, 32'h1, ERROR);
      bus_write(12'h7FC, 32'h1, ERROR);
      bus_read(12'h002, value, ERROR);
      bus_write(12'h009, 32'h8, ERROR);
      bus_transfer(ADDR_SETTLE_A, 1'b1, 32'h7, value, resp, 3'b000);
      if (resp != ERROR)
        fail("byte write to SETTLE_A not refused");
      bus_transfer(ADDR_SETTLE_A, 1'b0, 32'h0, value, resp, 3'b001);
      if (resp != ERROR)
        fail("halfword read of SETTLE_A not refused");
      check_reg(ADDR_SETTLE_A, ~32'hA5A5_1234 & 32'hFFFF, 32'hFFFF_FFFF, "SETTLE_A after refused accesses");

      // Tone-table write rule
      load_case("minimal");
      configure_case();
      bus_write(ADDR_TONE, {4'h0, case_tones[0][27:20], 20'h00001}, ERROR);
      bus_write(ADDR_TONE, {4'h0, case_tones[0][27:20], 20'h00200}, ERROR);
      bus_write(ADDR_TONE, {4'h0, case_tones[0][27:20], 20'h00000}, ERROR);
      bus_write(ADDR_TONE, {4'h0, case_tones[0][27:20], 20'h80000}, ERROR);
      bus_write(ADDR_TONE, {4'h0, case_tones[0][27:20], 20'hFFFFF}, ERROR);
      check_reg(ADDR_TONE, {4'h0, case_tones[0]}, 32'hFFFF_FFFF, "TONE[0] after refused writes");
      check_write_pair(ADDR_TONE + 12'h0FC, {4'hF, 8'h5A, 20'h7FC00}, 32'h0FFF_FFFF, {4'h0, 8'hA5, 20'h80400});
      check_write_pair(ADDR_TONE + 12'h0FC, {4'h0, 8'hA5, 20'h80400}, 32'h0FFF_FFFF, {4'h0, 8'h01, 20'h00400});
      bus_write(ADDR_TONE + 12'h0FC, {4'h0, case_tones[63]});

      // START refused for tone counts 0, 1, 7 and 65, and for an empty mask
      bus_write(ADDR_TONE_COUNT, 32'd0);
      check_refused_start("tone count 0");
      bus_write(ADDR_TONE_COUNT, 32'd1);
      check_refused_start("tone count 1");
      bus_write(ADDR_TONE_COUNT, 32'd7);
      check_refused_start("tone count 7");
      bus_write(ADDR_TONE_COUNT, 32'd65);
      check_refused_start("tone count 65");
      bus_write(ADDR_TONE_COUNT, tone_count);
      bus_write(ADDR_CHAIN_MASK, 32'h0);
      check_refused_start("chain mask 0");
      bus_write(ADDR_CHAIN_MASK, chain_mask);

      // START and the transfers after it at both rates
      check_start_sequences();
      set_rate(1);
      check_start_sequences();
      set_rate(0);

      // START and ABORT together while BUSY
      for (int c = 0; c < 4; c++)
        coef_saved_state[c] = u_coef.chain_state[c];
      bus_write(ADDR_CTRL, ctrl_value | 32'h1);
      wait_chain_active();
      bus_write(ADDR_CTRL, ctrl_value | 32'h3);
      hclk_wait(2);
      read_status(status);
      if (status[ST_START_ERR] !== 1'b1)
        fail($sformatf("START and ABORT together while BUSY: STATUS %h, START_ERR expected", status));
      abort_run();

      // Tables while the datapath is in reset
      dp_rst_n_drive = 1'b0;
      hclk_wait(4);
      read_status(status);
      if (status[ST_DP_RESET] !== 1'b1)
        fail($sformatf("STATUS %h with dp_rst_n low, DP_RESET expected", status));
      bus_read(ADDR_TONE, value, ERROR);
      bus_write(ADDR_TONE + 12'h8, {4'h0, case_tones[5]}, ERROR);
      bus_read(ADDR_RESULT, value, ERROR);
      bus_read(ADDR_PERF0, value, ERROR);
      check_refused_start("datapath in reset");
      check_write_pair(ADDR_SETTLE_A, 32'h0000_0040, 32'hFFFF);
      if (coef_ready !== 4'h0)
        fail("coef_ready set while the datapath is in reset");
      #(DP_RESET_MIN_NS);
      dp_rst_n_drive = 1'b1;
      wait_dp_reset_cleared();
      check_reg(ADDR_TONE + 12'h8, {4'h0, case_tones[2]}, 32'hFFFF_FFFF, "TONE[2] after a write refused in reset");
      check_reg(ADDR_STROBES_MISSED, 32'h0, 32'hFFFF_FFFF, "STROBES_MISSED with no strobes");
    endtask

    // -------------------------------------------------------------------------
    // Resets in mid-traffic, both together, and accesses right after each

    task start_traffic(input string name, input int rate);
      load_case(name);
      deferral_known = rate == case_rate;
      set_rate(rate);
      configure_case();
      start_run(chain_mask);
      start_strobes(0);
    endtask

    task wait_mid_capture(input int min_tone);
      wait (u_monitor.tone_starts >= min_tone);
      while (!(u_monitor.in_tone && u_monitor.slot_open && u_monitor.slot_count > 0))
        @(dp_tick_event);
      dp_wait($urandom_range(1, 900));
    endtask

    task stop_traffic();
      strobes_on = 0;
      u_monitor.abandon();
    endtask

    task test_resets();
      logic [31:0] status;
      realtime offset;
      watchdog_ns = 800_000;

      // Both resets together at their minimum lengths from the simulator's start state
      power_up(1);

      // dp_rst_n alone in mid-traffic
      start_traffic("minimal", 0);
      wait_mid_capture(3);
      stop_traffic();
      #($urandom_range(0, 900) / 1000.0);
      fork
        dp_reset_pulse(DP_RESET_MIN_NS);
      join_none
      hclk_wait(3);
      read_status(status);
      if (status[ST_DP_RESET] !== 1'b1 || status[ST_BUSY] !== 1'b0 || status[ST_ABORTED] !== 1'b1)
        fail($sformatf("STATUS %h during dp_rst_n: DP_RESET=1, BUSY=0, ABORTED=1 expected", status));
      if (coef_ready !== 4'h0)
        fail("coef_ready set during dp_rst_n");
      check_outputs_quiet("during dp_rst_n");
      first_access_after_dp_reset(1);
      wait_dp_reset_cleared();
      check_reg(ADDR_TONE, {4'h0, case_tones[0]}, 32'hFFFF_FFFF, "first table access after dp_rst_n");
      check_nothing_runs("after dp_rst_n");
      clear_status_flags();
      run_case("minimal");

      // hresetn alone in mid-traffic at rate B: the applied rate stays B
      start_traffic("band100", 1);
      wait_mid_capture(2);
      stop_traffic();
      hreset_with_first_access(HRESET_MIN_CYCLES, 32'hC);
      check_reg(ADDR_STATUS, 32'h50, 32'h0000_FFFF, "STATUS after hresetn");
      check_reg(ADDR_TONE_COUNT, 32'd0, 32'hFFFF_FFFF, "TONE_COUNT after hresetn");
      check_reg(ADDR_SETTLE_A, 32'd64, 32'hFFFF_FFFF, "SETTLE_A after hresetn");
      check_reg(ADDR_COEF_VALID, 32'h0, 32'hFFFF_FFFF, "COEF_VALID after hresetn");
      check_outputs_quiet("after hresetn");
      check_nothing_runs("after hresetn");
      run_case("band100");
      if (u_monitor.active_rate != 1)
        fail("tones after hresetn alone not on clk_b");

      // Both together at a random point, each at its minimum length with the
      // specified 8-cycle overlap: the applied rate returns to A
      start_traffic("band100", 1);
      dp_wait($urandom_range(100, 12000));
      stop_traffic();
      offset = $urandom_range(0, 2400) / 1000.0;
      u_master.acquire();
      u_master.clear_sequence();
      u_master.add(ADDR_CTRL, 1'b1, 32'h8);
      u_master.add(ADDR_CTRL, 1'b0, 32'h0);
      fork
        begin
          #(offset);
          dp_rst_n_drive = 1'b0;
          #(DP_RESET_MIN_NS);
          dp_rst_n_drive = 1'b1;
        end
        hreset_then_sequence(HRESET_MIN_CYCLES);
      join
      if (u_master.sequence_resp[1] != OKAY || u_master.sequence_rdata[1] !== 32'h8)
        fail($sformatf("CTRL in the first transfers after both resets: %0d, %h", u_master.sequence_resp[1],
                       u_master.sequence_rdata[1]));
      u_master.release_bus();
      for (int c = 0; c < 4; c++)
        u_coef.set_state(c, CHAIN_NOT_VALID);
      wait_dp_reset_cleared();
      read_status(status);
      if (status[ST_RATE_APPLIED] !== 1'b0)
        fail($sformatf("STATUS %h after both resets: applied rate A expected", status));
      applied_rate = 0;
      u_monitor.active_rate = 0;
      check_nothing_runs("after both resets");
      run_case("minimal");
      print_figures();
    endtask

    // -------------------------------------------------------------------------
    // Each reset alone at every hclk cycle of a START handshake and of a bridge
    // read and write

    task apply_reset(input bit fabric, input int after_edges);
      repeat (after_edges)
        @(posedge hclk);
      if (fabric) begin
        #(RESET_DRIVE_DELAY);
        hresetn_drive = 1'b0;
        repeat (HRESET_MIN_CYCLES)
          @(posedge hclk);
        #(RESET_DRIVE_DELAY);
        hresetn_drive = 1'b1;
      end else begin
        #($urandom_range(300, 2200) / 1000.0);
        dp_rst_n_drive = 1'b0;
        #(DP_RESET_MIN_NS);
        dp_rst_n_drive = 1'b1;
      end
    endtask

    task handshake_start(input bit fabric, input int offset);
      write_config(tone_count, chain_mask);
      clear_status_flags();
      u_monitor.new_run();
      for (int c = 0; c < 4; c++)
        coef_saved_state[c] = u_coef.chain_state[c];
      bus_write(ADDR_CTRL, ctrl_value | 32'h1);
      if (fabric) begin
        // The START completes at the next edge; the reset comes offset edges later
        u_master.acquire();
        u_master.clear_sequence();
        u_master.add(ADDR_CTRL, 1'b1, 32'h8);
        u_master.add(ADDR_CTRL, 1'b0, 32'h0);
        repeat (offset + 1)
          @(posedge hclk);
        #(RESET_DRIVE_DELAY);
        hresetn_drive = 1'b0;
        repeat (HRESET_MIN_CYCLES - 1)
          @(posedge hclk);
        fork
          begin
            @(posedge hclk);
            #(RESET_DRIVE_DELAY);
            hresetn_drive = 1'b1;
          end
          u_master.run_sequence();
        join
        if (u_master.sequence_resp[1] != OKAY || u_master.sequence_rdata[1] !== 32'h8)
          fail($sformatf("hresetn %0d cycles into START: first transfers %0d, CTRL %h", offset,
                         u_master.sequence_resp[1], u_master.sequence_rdata[1]));
        u_master.release_bus();
        for (int c = 0; c < 4; c++)
          u_coef.set_state(c, CHAIN_NOT_VALID);
      end else begin
        fork
          apply_reset(0, offset + 1);
          first_access_after_dp_reset(1);
        join
        wait_dp_reset_cleared();
      end
      u_monitor.abandon();
      check_nothing_runs($sformatf("%s %0d cycles into a START", fabric ? "hresetn" : "dp_rst_n", offset));
      clear_status_flags();
    endtask

    task handshake_bridge(input bit fabric, input bit write, input int offset);
      int entry;
      logic [27:0] old_word;
      logic [27:0] new_word;
      logic [27:0] third_word;
      logic [31:0] value;
      int resp;
      int waits;
      entry = offset % 8;
      old_word = tone_image[entry];
      new_word = {8'(offset * 7 + 1), 10'(offset + 3), 10'h000};
      third_word = {8'(offset * 5 + 2), 10'(offset + 200), 10'h000};

      fork
        begin
          u_master.acquire();
          u_master.transfer(ADDR_TONE + 12'(4 * entry), write, {4'h0, new_word}, value, resp, waits);
          u_master.release_bus();
        end
        apply_reset(fabric, offset + 1);
      join
      if (fabric) begin
        hclk_wait(1);
        for (int c = 0; c < 4; c++)
          u_coef.set_state(c, CHAIN_NOT_VALID);
      end else begin
        wait_dp_reset_cleared();
      end
      if (resp == OKAY && !write && value !== {4'h0, old_word})
        fail($sformatf("bridge read of TONE[%0d] with a reset %0d cycles in: %h, expected %h", entry, offset, value, old_word));

      // The entry holds the old or, for a write that got through, the new word
      bus_read(ADDR_TONE + 12'(4 * entry), value);
      if (write && resp == OKAY && value !== {4'h0, new_word})
        fail($sformatf("TONE[%0d] %h after a write answered OKAY, expected %h", entry, value, new_word));
      else if (!write && value !== {4'h0, old_word})
        fail($sformatf("TONE[%0d] %h after a read interrupted by a reset %0d cycles in, expected %h", entry, value,
                       offset, old_word));
      else if (write && value !== {4'h0, old_word} && value !== {4'h0, new_word})
        fail($sformatf("TONE[%0d] %h after a write interrupted by a reset %0d cycles in, expected %h or %h", entry,
                       value, offset, old_word, new_word));
      tone_image[entry] = value[27:0];

      // Nothing is repeated later: a new write stays
      bus_write(ADDR_TONE + 12'(4 * entry), {4'h0, third_word});
      bus_read(ADDR_TONE + 12'(4 * ((entry + 1) % 8)), value);
      if (value !== {4'h0, tone_image[(entry + 1) % 8]})
        fail($sformatf("TONE[%0d] %h, expected %h", (entry + 1) % 8, value, tone_image[(entry + 1) % 8]));
      check_reg(ADDR_TONE + 12'(4 * entry), {4'h0, third_word}, 32'hFFFF_FFFF, "TONE entry rewritten after a reset");
      tone_image[entry] = third_word;
      check_outputs_quiet("after a reset in a bridge transfer");
    endtask

    task test_handshake_resets();
      watchdog_ns = 900_000;
      power_up(0);
      load_case("minimal");
      deferral_known = 1;
      configure_case();
      for (int k = 0; k < 64; k++)
        tone_image[k] = k < tone_count ? case_tones[k] : 28'hx;
      for (int kind = 0; kind < 2; kind++) begin
        for (int offset = 0; offset < 12; offset++)
          handshake_start(kind == 1, offset);
        for (int offset = 0; offset < 28; offset++)
          handshake_bridge(kind == 1, 1'b0, offset);
        for (int offset = 0; offset < 28; offset++)
          handshake_bridge(kind == 1, 1'b1, offset);
      end
      run_case("minimal");
      print_figures();
    endtask

    // -------------------------------------------------------------------------
    // Coefficient reads streamed across an update of the chain

    task update_under_reads(input string name, input logic [3:0] mask, input int rate);
      logic [91:0] words [8];
      int chain;
      bit results_known;
      load_case(name);
      chain = last_chain_of(mask);
      results_known = chain == last_chain_of(chain_mask);
      deferral_known = rate == case_rate && mask == chain_mask;
      set_rate(rate);
      configure_case(tone_count, mask);
      chain_mask = mask;
      expected_fit_fail = expected_fit_fail & mask;
      for (int t = 0; t < 8; t++)
        words[t] = case_coef[chain * 8 + t];
      u_coef.expect_update(chain, words);
      u_coef.ready_check = 0;
      start_run(mask);
      u_coef.start_stream(chain, $urandom_range(0, 7));
      start_strobes(0);
      fork
        begin : watch_lock
          @(negedge coef_ready[chain]);
          lock_after_last_tone = $realtime - u_monitor.stop_time;
        end
      join_none
      wait_done(run_timeout(tone_count, mask));
      disable watch_lock;
      stop_strobes();
      hclk_wait(24);
      u_coef.stop_stream();
      $display("COEF chain %0d rate %0d: bursts old %0d, new %0d, not ready %0d; not-ready reads %0d; coef_ready fell at read %0d, last old %0d, first new %0d",
               chain, rate, u_coef.bursts_old, u_coef.bursts_new, u_coef.bursts_not_ready, u_coef.reads_not_ready,
               u_coef.ready_fall_cycle, u_coef.last_old_cycle, u_coef.first_new_cycle);
      if (u_coef.bursts_old == 0 || u_coef.bursts_new == 0 || u_coef.reads_not_ready == 0 || u_coef.ready_fall_cycle < 0)
        fail("the read stream did not see old words, the lock and new words");
      else if (u_coef.last_old_cycle - u_coef.ready_fall_cycle > 8 || u_coef.first_new_cycle - u_coef.ready_fall_cycle < 8)
        fail("the stream did not cover eight cycles before and after coef_ready fell");
      u_coef.finish_update(chain);
      u_coef.ready_check = 1;
      u_monitor.check_idle();
      check_done(deferral_known, 1, results_known);
    endtask

    // dp_rst_n inside an update: the chain ends with the whole new set or not
    // valid, the other chains keep theirs, and no read returns a mixed set
    task reset_in_update(input string name, input real delay_ns);
      logic [91:0] words [8];
      logic [31:0] valid_bits;
      load_case(name);
      deferral_known = 1;
      configure_case(tone_count, 4'h1);
      chain_mask = 4'h1;
      for (int t = 0; t < 8; t++)
        words[t] = case_coef[t];
      u_coef.expect_update(0, words);
      u_coef.ready_check = 0;
      start_run(4'h1);
      u_coef.start_stream(0, $urandom_range(0, 7));
      start_strobes(0);
      // The lock request follows the last tone's end by a fixed time, which
      // the undisturbed update measured
      wait (u_monitor.last_index == tone_count - 1 && !u_monitor.in_tone && u_monitor.tones_completed > 0);
      #(lock_after_last_tone - ($realtime - u_monitor.stop_time) + delay_ns);
      stop_traffic();
      dp_rst_n_drive = 1'b0;
      #(DP_RESET_MIN_NS);
      dp_rst_n_drive = 1'b1;
      wait_dp_reset_cleared();
      hclk_wait(8);
      bus_read(ADDR_COEF_VALID, valid_bits);
      if (valid_bits[0])
        $display("COEF dp_rst_n %0.1f ns after coef_ready fell: chain 0 holds the new set", delay_ns);
      else
        $display("COEF dp_rst_n %0.1f ns after coef_ready fell: chain 0 not valid", delay_ns);
      u_coef.stop_stream();
      if (valid_bits[0])
        u_coef.finish_update(0);
      else
        u_coef.set_state(0, CHAIN_NOT_VALID);
      u_coef.ready_check = 1;
      check_coefficients("after dp_rst_n inside an update");
      clear_status_flags();
    endtask

    task test_coef_update();
      watchdog_ns = 900_000;
      power_up(0);
      u_coef.ready_check = 1;
      run_case("minimal", 0);
      update_under_reads("modeswitch", 4'h1, 0);

      // dp_rst_n stepped over the grant and the eight write cycles at rate A
      for (int step = 0; step < 4; step++)
        reset_in_update(step % 2 == 0 ? "minimal" : "modeswitch", 9.0 + 2.2 * step);

      set_rate(1);
      run_case("minimal", 1);
      update_under_reads("modeswitch", 4'h1, 1);
      print_figures();
    endtask

    // -------------------------------------------------------------------------
    // Rate requests at random points under traffic

    task request_rate(input int rate);
      ctrl_value = 32'h0;
      ctrl_value[CTRL_IRQ_EN] = 1'b1;
      ctrl_value[CTRL_RATE] = rate[0];
      bus_write(ADDR_CTRL, ctrl_value);
    endtask

    // Requests the rate during a run and waits until it is applied and the tone in flight has
    // ended; the run then restarts from its first chain and every chain's coefficients clear.
    task switch_rate_in_run(input int target, input string failure);
      logic [31:0] status;
      realtime deadline;
      realtime requested;
      realtime quiet_since;
      request_rate(target);
      for (int c = 0; c < 4; c++)
        u_coef.set_state(c, CHAIN_UNKNOWN);
      requested = $realtime;
      deadline = $realtime + 40000;
      do begin
        hclk_wait(16);
        read_status(status);

        // Release 1.0 keeps a tone that was armed before the request until
        // its strobe (specification, section Rate changes), so the strobes go
        // on once the tone in flight and its result and fit update are done
        quiet_since = u_monitor.stop_time > requested ? u_monitor.stop_time : requested;
        if (strobe_hold && !u_monitor.in_tone && status[ST_RATE_APPLIED] !== target[0]
            && $realtime - quiet_since > ARMED_RELEASE_NS) begin
          strobe_hold = 0;
          $display("RATE request %t not applied %0.0f ns after the run went quiet: strobes resumed for an armed tone",
                   requested, $realtime - quiet_since);
        end
      end while (status[ST_RATE_APPLIED] !== target[0] && $realtime < deadline);
      if (status[ST_RATE_APPLIED] !== target[0])
        fail($sformatf("%s (STATUS %h)", failure, status));
      wait (!u_monitor.in_tone);
      applied_rate = target;
      u_monitor.active_rate = target;
      u_monitor.new_run();
      rate_changed();
    endtask

    task wait_switch_point(input int point);
      int starts;
      case (point)
        0: begin
          @(strobe_sent_event);
          dp_wait($urandom_range(1, 6));
          $display("RATE request %t inside the strobe-to-tone window", $realtime);
        end
        1: begin
          wait_mid_capture(u_monitor.tone_starts + 1);
          $display("RATE request %t inside slot %0d of a capture", $realtime, u_monitor.slot);
        end
        default: begin
          starts = u_monitor.tone_starts;
          wait (u_monitor.tone_starts > starts);
          wait (!u_monitor.in_tone);
          dp_wait($urandom_range(1, 400));
          $display("RATE request %t after a tone, before its result", $realtime);
        end
      endcase
    endtask

    // STATUS is read in every hclk cycle until the run is done and the
    // requested rate applied, which may happen only after the done event. The
    // two cross in separate synchronizers and BUSY is registered behind its
    // own, so one read may show the new rate with BUSY still 1.
    task rate_after_done(input int rate, input realtime timeout_ns);
      logic [31:0] status;
      realtime deadline;
      int early;
      bit finished;
      early = 0;
      finished = 0;
      deadline = $realtime + timeout_ns;
      while (!finished && $realtime < deadline) begin
        u_master.acquire();
        u_master.clear_sequence();
        for (int i = 0; i < 64; i++)
          u_master.add(ADDR_STATUS, 1'b0, 32'h0);
        u_master.run_sequence();
        u_master.release_bus();
        for (int i = 0; i < 64 && !finished; i++) begin
          status = u_master.sequence_rdata[i];
          if (status[ST_RATE_APPLIED] == rate[0] && status[ST_BUSY])
            early++;
          finished = status[ST_RATE_APPLIED] == rate[0] && !status[ST_BUSY];
        end
      end
      if (!finished)
        fail($sformatf("run of case %s not done with rate %0d applied within %0.0f ns", case_name, rate, timeout_ns));
      else if (status[ST_DONE] !== 1'b1)
        fail($sformatf("STATUS %h when the run ended with the rate request pending: DONE expected", status));
      if (early > 1)
        fail($sformatf("rate %0d applied before the done event: %0d STATUS reads with it and BUSY", rate, early));
    endtask

    // -------------------------------------------------------------------------
    // Strobes across the clk_dp pause of a rate switch. Each trial starts a run
    // and requests the other rate two transfers later, before the run arms a
    // tone, so the switch comes a fixed number of old-clock edges after the
    // request is stored, and the restarted run arms its first tone no sooner
    // than 14 cycles after the request, well after the strobe. A strobe that
    // is sampled at all must then be counted in STROBES_MISSED. Trials
    // alternate between A to B and B to A, and each ends with an abort.

    localparam int GAP_COUNTED = 0;
    localparam int GAP_STARTED = 1;
    localparam int GAP_LOST = 2;
    localparam real GAP_STEP_NS = 0.045;
    localparam real GAP_EDGE_MARGIN_NS = 0.003;
    localparam int GAP_SEARCH_EDGES = 240;
    localparam int GAP_LONGEST_STEPS = 5;

    // Old-clock edges from the request's first edge to the last edge before
    // the pause, and what the sweep met
    int  gap_last_edge [2];
    int  gap_lost_minimum [2];
    int  gap_lost_short [2];
    real gap_pause_met [2];
    int  gap_trials;

    function realtime next_rise(input int clock, input realtime moment);
      realtime rise;
      rise = rise_time[clock];
      while (rise <= moment)
        rise += rise_period[clock];
      return rise;
    endfunction

    // A falling edge at the same instant as the old side's enable still sees it high
    function realtime next_fall(input int clock, input realtime moment);
      realtime fall;
      fall = rise_time[clock] + 0.5 * rise_period[clock];
      while (fall <= moment + 0.0005)
        fall += rise_period[clock];
      return fall;
    endfunction

    // The pause after the last old-clock edge, from the mux of the
    // specification's section Clocks: the old side's enable falls half an old
    // period later, the new side's passes two falling edges of its clock after
    // that, and its first rising edge follows half a period later
    function real predicted_pause(input int from, input realtime last);
      int target;
      target = 1 - from;
      return next_fall(target, last + 0.5 * rise_period[from]) + 1.5 * rise_period[target] - last;
    endfunction

    function real edge_phase(input int clock, input realtime moment);
      real phase;
      phase = (moment - rise_time[clock]) / rise_period[clock];
      return phase - $floor(phase);
    endfunction

    // A strobe edge exactly on a clock edge would race the pin flop
    function realtime off_edges(input realtime moment);
      for (int pass = 0; pass < 4; pass++)
        for (int clock = 0; clock < 2; clock++)
          if (next_rise(clock, moment - GAP_EDGE_MARGIN_NS) - moment < GAP_EDGE_MARGIN_NS)
            moment += 2 * GAP_EDGE_MARGIN_NS;
      return moment;
    endfunction

    task gap_strobe(input realtime rise, input real length_ns);
      #(rise - $realtime);
      sweep_strobe = 1'b1;
      gap_strobe_drive = 1'b1;
      u_monitor.strobe_driven();
      #(length_ns);
      gap_strobe_drive = 1'b0;
      #(0.002);
      sweep_strobe = 1'b0;
    endtask

    // One trial: START at the applied rate, the request for the other two
    // transfers later, and a strobe offset_ns after the first old-clock edge
    // past the request's store edge. Both writes are stored away from every
    // edge of the old clock, so each synchronizer takes a fixed number of
    // edges. With longest set, the trial waits for the hclk edge, among the
    // next GAP_SEARCH_EDGES, that gives the longest pause.
    task gap_trial(input real offset_ns, input real length_ns, input bit longest, output int outcome,
                   output real pause_ns);
      int from;
      int target;
      int wait_edges;
      realtime now;
      realtime start_store;
      realtime rate_store;
      realtime first_edge;
      realtime rise;
      realtime fall;
      real pause;
      int starts;
      logic [31:0] status;
      logic [31:0] missed;
      logic [31:0] start_word;
      logic [31:0] rate_word;

      from = applied_rate;
      target = 1 - from;
      start_word = 32'h0;
      start_word[CTRL_IRQ_EN] = 1'b1;
      start_word[CTRL_RATE] = from[0];
      start_word[CTRL_START] = 1'b1;
      rate_word = 32'h0;
      rate_word[CTRL_IRQ_EN] = 1'b1;
      rate_word[CTRL_RATE] = target[0];
      u_monitor.new_run();
      starts = u_monitor.tone_starts;

      // The hclk edge after which the sequence starts
      u_master.acquire();
      @(posedge hclk);
      now = $realtime;
      wait_edges = -1;
      pause_ns = 0;
      for (int k = 0; k < GAP_SEARCH_EDGES && (longest || wait_edges < 0); k++) begin
        start_store = now + (k + 3) * hclk_period;
        rate_store = now + (k + 6) * hclk_period;
        if (edge_phase(from, start_store) < 0.15 || edge_phase(from, start_store) > 0.85
            || edge_phase(from, rate_store) < 0.15 || edge_phase(from, rate_store) > 0.85)
          continue;
        pause = gap_last_edge[from] < 0 ? 0 :
                predicted_pause(from, next_rise(from, rate_store) + gap_last_edge[from] * rise_period[from]);
        if (wait_edges < 0 || pause > pause_ns) begin
          wait_edges = k;
          pause_ns = pause;
        end
      end
      if (wait_edges < 0) begin
        fail("pause sweep: no hclk edge away from the old clock's edges");
        wait_edges = 0;
      end
      repeat (wait_edges)
        @(posedge hclk);
      start_store = $realtime + 3 * hclk_period;
      rate_store = $realtime + 6 * hclk_period;
      first_edge = next_rise(from, rate_store);
      rise = off_edges(first_edge + offset_ns);
      fall = off_edges(rise + length_ns);
      fork
        gap_strobe(rise, fall - rise);
      join_none
      u_master.clear_sequence();
      u_master.add(ADDR_CTRL, 1'b1, start_word);
      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.add(ADDR_CTRL, 1'b1, rate_word);
      u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.run_sequence();
      u_master.release_bus();
      for (int i = 0; i < 4; i++)
        if (u_master.sequence_resp[i] != OKAY)
          fail($sformatf("pause sweep: transfer %0d answered %0d", i, u_master.sequence_resp[i]));
      if (u_master.sequence_rdata[1][ST_BUSY] !== 1'b1)
        fail($sformatf("pause sweep: STATUS %h after START", u_master.sequence_rdata[1]));
      if (u_master.sequence_accept[1] - start_store > 0.001 || start_store - u_master.sequence_accept[1] > 0.001
          || u_master.sequence_accept[3] - rate_store > 0.001 || rate_store - u_master.sequence_accept[3] > 0.001)
        fail($sformatf("pause sweep: writes stored at %t and %t, expected %t and %t", u_master.sequence_accept[1],
                       u_master.sequence_accept[3], start_store, rate_store));

      // Well past the strobe and the restart, then the abort
      #(fall + 40 * rise_period[target] - $realtime);
      ctrl_value = rate_word;
      abort_run();
      read_status(status);
      bus_read(ADDR_STROBES_MISSED, missed);
      if (status[ST_RATE_APPLIED] !== target[0])
        fail($sformatf("pause sweep: rate %0d not applied after the trial (STATUS %h)", target, status));
      applied_rate = target;
      u_monitor.active_rate = target;
      rate_changed();
      gap_trials++;

      if (u_monitor.tone_starts == starts && missed == 1)
        outcome = GAP_COUNTED;
      else if (u_monitor.tone_starts == starts && missed == 0)
        outcome = GAP_LOST;
      else begin
        fail($sformatf("pause sweep: %0d tones started and STROBES_MISSED %0d after one strobe %0.3f ns after the first old-clock edge past the request, before the restarted run may arm a tone",
                       u_monitor.tone_starts - starts, missed, rise - first_edge));
        outcome = GAP_STARTED;
      end
    endtask

    // The last old-clock edge before the pause, in edges after the request's
    // first edge: a probe shorter than the pause that spans edge j + 1 is lost
    // from the first edge that clk_dp no longer passes
    task gap_find_pause();
      int next_probe [2];
      int outcome;
      int from;
      real pause;
      next_probe[0] = 2;
      next_probe[1] = 2;
      gap_last_edge[0] = -1;
      gap_last_edge[1] = -1;
      while ((gap_last_edge[0] < 0 || gap_last_edge[1] < 0) && next_probe[applied_rate] < 40) begin
        from = applied_rate;
        gap_trial((next_probe[from] + 0.3) * rise_period[from], 0.9 * rise_period[from], 1'b0, outcome, pause);
        if (outcome == GAP_LOST && gap_last_edge[from] < 0)
          gap_last_edge[from] = next_probe[from];
        if (gap_last_edge[from] < 0)
          next_probe[from]++;
      end
      for (int clock = 0; clock < 2; clock++)
        if (gap_last_edge[clock] < 0)
          fail($sformatf("pause sweep: no clk_dp pause found after a request at rate %0d", clock));
    endtask

    // One trial of the sweep and what it met
    task gap_sweep_trial(input real after_last_ns, input int length, input real minimum_ns, input real short_ns,
                         input bit longest);
      int from;
      int outcome;
      real pause;
      real length_ns;
      from = applied_rate;
      gap_trial(gap_last_edge[from] * rise_period[from] + after_last_ns, length == 0 ? minimum_ns : short_ns,
                longest, outcome, pause);
      if (after_last_ns > 0 && after_last_ns < 0.2 && pause > gap_pause_met[from])
        gap_pause_met[from] = pause;

      // The predicted pause must agree with what a strobe shorter than it met,
      // away from its ends where the strobe's edges are moved off clock edges
      length_ns = length == 0 ? minimum_ns : short_ns;
      if (after_last_ns > 0.02 && (after_last_ns + length_ns < pause - 0.02 || after_last_ns + length_ns > pause + 0.02)
          && (outcome == GAP_LOST) != (after_last_ns + length_ns < pause))
        fail($sformatf("pause sweep: a %0.3f ns strobe %0.3f ns after the last edge of rate %0d was %s, the predicted pause is %0.3f ns",
                       length_ns, after_last_ns, from, outcome == GAP_LOST ? "lost" : "counted", pause));
      if (outcome != GAP_LOST)
        return;
      if (length == 0) begin
        gap_lost_minimum[from]++;
        fail($sformatf("pause sweep: a %0.3f ns strobe %0.3f ns after the last clk_dp edge of rate %0d before the switch (pause %0.3f ns) was not counted",
                       minimum_ns, after_last_ns, from, pause));
      end else begin
        gap_lost_short[from]++;
      end
    endtask

    task test_strobe_gap();
      int steps;
      real minimum_ns;
      real short_ns;
      real pause_max [2];
      real after_last;
      load_case("minimal");
      configure_case();
      gap_trials = 0;
      gap_find_pause();
      $display("MEASURE pause sweep: last clk_dp edge before the pause %0d clk_a edges (A to B) and %0d clk_b edges (B to A) after the request's first edge",
               gap_last_edge[0], gap_last_edge[1]);

      // The shortest strobe the ports allow, and one a clk_a cycle shorter
      minimum_ns = 5 * rise_period[0] < 3 * rise_period[1] ? 5 * rise_period[0] : 3 * rise_period[1];
      short_ns = minimum_ns - rise_period[0];
      pause_max[0] = 0.5 * rise_period[0] + 2.5 * rise_period[1];
      pause_max[1] = 0.5 * rise_period[1] + 2.5 * rise_period[0];
      steps = $rtoi((0.5 * rise_period[1] + pause_max[0] + 0.1) / GAP_STEP_NS) + 1;
      for (int clock = 0; clock < 2; clock++) begin
        gap_lost_minimum[clock] = 0;
        gap_lost_short[clock] = 0;
        gap_pause_met[clock] = 0;
      end

      // From half an old-clock period before the last edge to past the
      // longest pause, at whatever phase the new clock has
      for (int step = 0; step < steps; step++)
        for (int length = 0; length < 2; length++)
          for (int direction = 0; direction < 2; direction++) begin
            after_last = -0.5 * rise_period[applied_rate] + step * GAP_STEP_NS + 0.013;
            gap_sweep_trial(after_last, length, minimum_ns, short_ns, 1'b0);
          end

      // Just after the last edge, with the new clock's phase that gives the
      // longest pause the bench's clocks reach
      for (int step = 0; step < GAP_LONGEST_STEPS; step++)
        for (int length = 0; length < 2; length++)
          for (int direction = 0; direction < 2; direction++)
            gap_sweep_trial(step * GAP_STEP_NS + 0.013, length, minimum_ns, short_ns, 1'b1);

      $display("MEASURE pause sweep: %0d trials, %0d phases %0.3f ns apart each way and %0d at the longest pause, %0.3f ns strobes lost %0d times A to B and %0d B to A",
               gap_trials, steps, GAP_STEP_NS, GAP_LONGEST_STEPS, minimum_ns, gap_lost_minimum[0], gap_lost_minimum[1]);
      $display("MEASURE pause sweep: longest pause met %0.3f ns A to B (bound %0.3f) and %0.3f ns B to A (bound %0.3f)",
               gap_pause_met[0], pause_max[0], gap_pause_met[1], pause_max[1]);
      $display("MEASURE pause sweep: %0.3f ns strobes lost in %0d phases of A to B and %0d of B to A",
               short_ns, gap_lost_short[0], gap_lost_short[1]);
      $display("FIGURE short_strobe_lost_phases %0d", gap_lost_short[0] + gap_lost_short[1]);

      // A sweep that never met a pause longer than the shorter strobe has not
      // reached the pause at all. B to A pauses are all shorter than it.
      if (gap_lost_short[0] == 0)
        fail($sformatf("pause sweep: no %0.3f ns strobe lost A to B, so no trial met the pause", short_ns));
    endtask

    task test_modeswitch();
      int target;
      int points [5];
      logic [91:0] words [8];
      logic valid;
      logic [45:0] tx;
      logic [45:0] rx;
      watchdog_ns = 1_200_000;
      power_up(0);
      load_case("modeswitch");
      deferral_known = 1;
      set_rate(case_rate);
      configure_case();
      start_run(chain_mask);
      start_strobes(0);

      points[0] = 0;
      points[1] = 1;
      points[2] = $urandom_range(0, 2);
      points[3] = 2;
      points[4] = $urandom_range(0, 1);
      for (int i = 0; i < 5; i++) begin
        wait_switch_point(points[i]);
        target = 1 - applied_rate;
        if (i == 2) begin
          // Withdrawn before the next idle point: nothing changes
          request_rate(target);
          dp_wait(20);
          request_rate(applied_rate);
          continue;
        end
        strobe_hold = 1;
        switch_rate_in_run(target, $sformatf("rate %0d not applied at an idle point", target));
        hclk_wait(4);
        check_reg(ADDR_COEF_VALID, 32'h0, 32'hFFFF_FFFF, "COEF_VALID after a rate switch");
        $display("RATE %0d applied at %t, run restarted", target, $realtime);
        strobe_hold = 0;
      end
      // A request during the last chain's fit solve is applied only after the
      // done event: the run ends normally, then the valid bits clear. The solve
      // starts about 2,400 cycles after the last tone and takes 12,500.
      wait (final_state() == FINAL_DONE);
      dp_wait(5000);
      for (int t = 0; t < 8; t++)
        words[t] = case_coef[t];
      u_coef.set_valid(0, words);
      for (int a = 0; a < 8; a++)
        u_coef.read(5'(a), valid, tx, rx);
      for (int t = 0; t < 8; t++)
        words[t] = case_coef[8 + t];
      u_coef.set_state(1, CHAIN_NOT_VALID);
      u_coef.expect_update(1, words);
      u_coef.start_stream(1, 0);
      target = 1 - applied_rate;
      request_rate(target);
      rate_after_done(target, run_timeout(tone_count, chain_mask));
      stop_strobes();
      hclk_wait(8);
      u_coef.stop_stream();
      if (!u_coef.seen_new)
        fail("chain 1's new coefficients never read valid before the switch after the done event");
      applied_rate = target;
      u_monitor.active_rate = target;
      u_monitor.check_idle();
      check_done(1, 1, 1, 1);
      print_figures();

      // Then strobes across the pause of each switch
      test_strobe_gap();
    endtask

    task test_strobe_gap_alone();
      watchdog_ns = 400_000;
      power_up(0);
      test_strobe_gap();
    endtask

    // -------------------------------------------------------------------------
    // A rate request while clk_b is held low

    task test_heldclock();
      logic [31:0] status;
      logic [31:0] value;
      int resp;
      int waits;
      realtime deadline;
      watchdog_ns = 500_000;
      power_up(0);
      load_case("minimal");
      configure_case();

      clk_b_held = 1;
      #(10.0);
      request_rate(1);
      for (int c = 0; c < 4; c++)
        u_coef.set_state(c, CHAIN_UNKNOWN);

      // Table reads end within the bound while clk_dp stops
      deadline = $realtime + 2000;
      do begin
        bus_read(ADDR_TONE, value, -1);
        read_status(status);
      end while (status[ST_DP_CLK_RUN] && $realtime < deadline);
      if (status[ST_DP_CLK_RUN] !== 1'b0)
        fail($sformatf("STATUS %h with clk_b held: DP_CLK_RUN=0 expected", status));

      // With clk_dp stopped the tables answer ERROR at once and START is refused
      for (int i = 0; i < 4; i++) begin
        u_master.acquire();
        u_master.transfer(ADDR_TONE + 12'(4 * i), 1'b0, 32'h0, value, resp, waits);
        u_master.release_bus();
        if (resp != ERROR || waits != 0)
          fail($sformatf("table read with clk_dp stopped: response %0d after %0d wait states", resp, waits));
      end
      bus_write(ADDR_TONE + 12'h8, {4'h0, case_tones[6]}, ERROR);
      bus_read(ADDR_PERF1, value, ERROR);
      check_refused_start("clk_dp stopped");
      check_write_pair(ADDR_SETTLE_B, 32'd48, 32'hFFFF);
      check_outputs_quiet("clk_dp stopped");
      #(2000.0);
      read_status(status);
      if (status[ST_DP_CLK_RUN] !== 1'b0 || status[ST_BUSY] !== 1'b0)
        fail($sformatf("STATUS %h while clk_b is held", status));

      // clk_b runs again: the switch completes and a short run passes at rate B
      clk_b_held = 0;
      deadline = $realtime + 2000;
      do begin
        hclk_wait(8);
        read_status(status);
      end while (!(status[ST_DP_CLK_RUN] && status[ST_RATE_APPLIED]) && $realtime < deadline);
      if (!(status[ST_DP_CLK_RUN] && status[ST_RATE_APPLIED]))
        fail($sformatf("STATUS %h after clk_b restarted: DP_CLK_RUN=1, RATE_APPLIED=1 expected", status));
      applied_rate = 1;
      u_monitor.active_rate = 1;
      rate_changed();
      hclk_wait(64);
      check_reg(ADDR_TONE + 12'h8, {4'h0, case_tones[2]}, 32'hFFFF_FFFF, "TONE[2] after a write refused with clk_dp stopped");
      clear_status_flags();
      run_case("minimal", 1);
      for (int hold = 0; hold < 4; hold++)
        clock_stop(hold);
      start_before_dp_release();
      print_figures();
    endtask

    // dp_rst_n at rate B with clk_b held from just before its release, so START
    // is taken while the clk_dp side is still in reset and the run starts in the
    // sequencer's first cycle out of reset. A rate change then restarts the run,
    // which must begin again on the mask's first chain.
    task start_before_dp_release();
      logic [31:0] status;
      int starts;
      load_case("minimal");
      deferral_known = 1;
      configure_case();
      clear_status_flags();

      dp_rst_n_drive = 1'b0;
      #(DP_RESET_MIN_NS + $urandom_range(0, 999) / 1000.0);
      clk_b_held = 1;
      if (clk_b)
        @(negedge clk_b);
      #($urandom_range(10, 300) / 1000.0);
      dp_rst_n_drive = 1'b1;
      wait_dp_reset_cleared();
      send_start(chain_mask);

      // Nothing runs while clk_dp is stopped
      hclk_wait($urandom_range(16, 48));
      read_status(status);
      if (status[ST_BUSY] !== 1'b1 || status[15:12] !== 4'h0 || status[ST_START_ERR] !== 1'b0)
        fail($sformatf("STATUS %h after START with clk_dp stopped: BUSY=1, no chain expected", status));
      check_outputs_quiet("START with clk_dp stopped");
      starts = u_monitor.tone_starts;
      clk_b_held = 0;
      wait_chain_active();
      start_strobes(0);

      // Rate A in the first tone: the run restarts at the mask's first chain
      wait (u_monitor.tone_starts > starts);
      strobe_hold = 1;
      switch_rate_in_run(0, "rate A not applied in the run started across the reset");
      strobe_hold = 0;
      wait_done(run_timeout(tone_count, chain_mask));
      stop_strobes();
      u_monitor.check_idle();
      check_done(1, 1);
    endtask

    // First hclk edge at or after a time
    function realtime hclk_edge_after(input realtime moment);
      return hclk_first_edge + hclk_period * $ceil((moment - hclk_first_edge) / hclk_period);
    endfunction

    // clk_b is held low after a rising edge while it drives clk_dp, and STATUS
    // is read in every hclk cycle. The clock detector's divided clk_dp changes
    // every 4 clk_dp edges, so it last changed 0 to 3 edges before the stop.
    // DP_CLK_RUN falls 16 hclk cycles after the edge that notes the last change
    // behind its two-flop synchronizer, and a read shows it one edge later,
    // that is 19 edges after the first hclk edge past that change. clk_b runs
    // 33 edges (8 divided periods and one edge) between holds, so four holds
    // meet each of the four positions.
    task clock_stop(input int hold);
      realtime edge_times [33];
      realtime earliest;
      realtime latest;
      realtime fell;
      realtime last_edge;
      logic [31:0] status;
      for (int k = 0; k < 33; k++) begin
        @(posedge clk_b);
        edge_times[k] = $realtime;
      end
      clk_b_held = 1;
      last_edge = edge_times[32];
      earliest = hclk_edge_after(edge_times[29] - CLOCK_STOP_SLACK) + 19 * hclk_period;
      latest = hclk_edge_after(last_edge + CLOCK_STOP_SLACK) + 19 * hclk_period;

      u_master.acquire();
      u_master.clear_sequence();
      for (int i = 0; i < 40; i++)
        u_master.add(ADDR_STATUS, 1'b0, 32'h0);
      u_master.run_sequence();
      u_master.release_bus();
      fell = 0;
      for (int i = 0; i < 40 && fell == 0; i++) begin
        status = u_master.sequence_rdata[i];
        if (u_master.sequence_resp[i] != OKAY)
          fail($sformatf("STATUS read with clk_b held answered %0d", u_master.sequence_resp[i]));
        else if (i == 0 && !status[ST_DP_CLK_RUN])
          fail($sformatf("DP_CLK_RUN 0 at the start of hold %0d, after clk_b ran 33 edges", hold));
        else if (!status[ST_DP_CLK_RUN])
          fell = u_master.sequence_accept[i];
      end
      $display("CLOCK hold %0d: DP_CLK_RUN first read 0 at %0.3f ns after the last clk_b edge, allowed %0.3f to %0.3f",
               hold, fell - last_edge, earliest - last_edge, latest - last_edge);
      if (fell == 0)
        fail("DP_CLK_RUN still 1 40 hclk cycles after clk_b stopped");
      else if (fell < earliest - 0.01 || fell > latest + 0.01)
        fail($sformatf("DP_CLK_RUN fell %0.3f ns after clk_b stopped, expected %0.3f to %0.3f", fell - last_edge,
                       earliest - last_edge, latest - last_edge));
      clk_b_held = 0;
    endtask

    task run_test();
      case (test_name)
        "workload": test_workload();
        "third": test_third();
        "deferred": test_deferred();
        "tones64": test_tones64();
        "samefreq_band100": test_samefreq_band100();
        "modeswitch": test_modeswitch();
        "strobe_gap": test_strobe_gap_alone();
        "resets": test_resets();
        "handshake_resets": test_handshake_resets();
        "coef_update": test_coef_update();
        "status": test_status();
        "heldclock": test_heldclock();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  iqc_steps steps;

  initial begin
    real period;
    errors = 0;
    checks_on = 0;
    dp_cycle = 0;
    runs_checked = 0;
    perf_set_worst = 0;
    perf_latency_worst = 0;
    slot_span_seen = 0;
    watchdog_ns = 0;
    clk_a_period = 0.9042;
    clk_b_period = 1.3563;
    hclk_period = 2.5;
    if ($value$plusargs("period_ns=%f", period))
      clk_a_period = period;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clk_b_phase = (30 + (seed * 37) % 167) / 1000.0;
    hclk_phase = ((seed * 211) % 1250) / 1000.0;
    clocks_set = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    u_monitor.load_grid({CASES, "/cordic_grid.hex"});
    $display("TEST %s seed %0d clk_a %0.4f ns clk_b %0.4f ns hclk %0.4f ns", test_name, seed,
             clk_a_period, clk_b_period, hclk_period);
    steps = new;
    steps.run_test();
    finish_test();
  end

endmodule
