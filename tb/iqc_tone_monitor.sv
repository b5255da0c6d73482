// Tone output, strobe latency, RF control and capture windows seen at the ports
`timescale 1ns/1ps

module iqc_tone_monitor
  import iqc_tb_pkg::*;
(
  input logic        clk_a,
  input logic        clk_b,
  input logic [31:0] tone_data,
  input logic        tone_valid,
  input logic [1:0]  rf_chain,
  input logic [1:0]  rf_lo_phase,
  input logic        rf_lb_en,
  input logic        lb_valid,
  input int          changes_on_a,
  input int          changes_on_b
);

  localparam int RING = 64;
  localparam int REPORT_LIMIT = 10;

  logic [31:0] cordic_grid [1024];
  logic [27:0] tone_table [64];

  // Run configuration
  int         settle [2];
  int         guard [2];
  int         tone_count;
  logic [3:0] chain_mask;

  // Rising edges of clk_a (0) and clk_b (1)
  longint  edges [2];
  realtime edge_time [2][RING];

  // Clock of the bench's clk_dp ticks: the clock of the last tone, or the
  // applied rate the bench read
  int active_rate;

  // Strobe waiting for its tone
  bit      strobe_pending;
  longint  strobe_edges [2];
  int      latency_worst;

  // Tone in progress. Edges count rising edges of the tone's clock, and s is
  // the edge at which the strobe's pin flop first holds 1.
  bit      in_tone;
  int      tone_clock;
  longint  s_edge;
  int      chain;
  int      tone_index;
  bit      deferred_restart;
  logic [31:0] grid_step;
  logic [7:0]  amplitude;
  int      changes_other_at_start;
  longint  lb_en_fall_edge;
  longint  decision_edge;

  // Capture windows: the slot being filled, its first allowed pin edge, its
  // count of valid samples and the pin edge of each slot's last sample
  int      slot;
  bit      slot_open;
  longint  slot_start_min;
  int      slot_count;
  longint  slot_end [3];
  bit      slot_done [3];
  bit      third_in_guard;
  bit      fits;

  // Tracker across the tones of one run
  bit      restart_pending;
  int      last_chain;
  int      last_index;
  bit      last_needs_restart_check;
  bit      last_third_ruled_out;

  // What the bench reads back
  int      tone_starts;
  int      tones_completed;
  int      deferred_restarts;
  int      third_in_guard_count;
  realtime last_capture_time [4][64];
  longint  last_capture_edge;
  realtime capture_period [4][64];
  int      started_chain [$];
  int      started_index [$];
  int      errors;
  realtime stop_time;

  // rf_lb_en and rf_lo_phase change times
  realtime rf_lb_en_rise;
  realtime lo_change_time;

  always @(posedge rf_lb_en)
    rf_lb_en_rise = $realtime;

  always @(rf_lo_phase)
    lo_change_time = $realtime;

  initial begin
    rf_lb_en_rise = 0;
    lo_change_time = 0;
    edges[0] = 0;
    edges[1] = 0;
    active_rate = 0;
    strobe_pending = 0;
    latency_worst = 0;
    in_tone = 0;
    tone_starts = 0;
    tones_completed = 0;
    deferred_restarts = 0;
    third_in_guard_count = 0;
    errors = 0;
    restart_pending = 1;
    last_chain = -1;
    last_index = -1;
    last_needs_restart_check = 0;
    last_third_ruled_out = 0;
    chain = 0;
    tone_index = 0;
    settle[0] = 64;
    settle[1] = 48;
    guard[0] = 8192;
    guard[1] = 6144;
    tone_count = 0;
    chain_mask = 4'h0;
    last_capture_edge = 0;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 64; k++)
        last_capture_time[c][k] = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %t tone: %s", $realtime, message);
  endtask

  task automatic load_grid(input string path);
    $readmemh(path, cordic_grid);
  endtask

  task automatic load(input string case_dir);
    $readmemh({case_dir, "/tones.hex"}, tone_table);
  endtask

  task automatic configure(input int settle_a, input int settle_b, input int guard_a, input int guard_b,
                           input int count, input logic [3:0] mask);
    settle[0] = settle_a;
    settle[1] = settle_b;
    guard[0] = guard_a;
    guard[1] = guard_b;
    tone_count = count;
    chain_mask = mask;
  endtask

  // A new run, or a rate change that restarts the run, begins at the first chain
  task automatic new_run();
    restart_pending = 1;
    last_chain = -1;
    last_index = -1;
    last_needs_restart_check = 0;
    deferred_restarts = 0;
    third_in_guard_count = 0;
    started_chain.delete();
    started_index.delete();
  endtask

  // A reset or an abort ends the tone in progress without its checks
  task automatic abandon();
    in_tone = 0;
    strobe_pending = 0;
    new_run();
  endtask

  task automatic check_idle();
    if (in_tone)
      report("a tone is still running after the run ended");
  endtask

  function automatic int first_chain(input logic [3:0] mask);
    for (int c = 0; c < 4; c++)
      if (mask[c])
        return c;
    return -1;
  endfunction

  function automatic int next_chain(input logic [3:0] mask, input int after);
    for (int c = after + 1; c < 4; c++)
      if (mask[c])
        return c;
    return -1;
  endfunction

  // Clock edges
  always @(posedge clk_a) begin
    edges[0]++;
    edge_time[0][edges[0] % RING] = $realtime;
  end

  always @(posedge clk_b) begin
    edges[1]++;
    edge_time[1][edges[1] % RING] = $realtime;
  end

  function automatic bit on_edge(input int clock);
    return edges[clock] > 0 && edge_time[clock][edges[clock] % RING] == $realtime;
  endfunction

  function automatic realtime time_of(input longint edge_number);
    return edge_time[tone_clock][edge_number % RING];
  endfunction

  // The bench raised tdd_strobe just after an edge
  task automatic strobe_driven();
    strobe_pending = 1;
    strobe_edges[0] = edges[0];
    strobe_edges[1] = edges[1];
  endtask

  task automatic strobe_expired();
    strobe_pending = 0;
  endtask

  // Tone start: its clock, the strobe latency, rf_lb_en and which tone it is
  always @(posedge tone_valid) begin
    if (tone_valid === 1'b1)
      tone_start();
  end

  task automatic tone_start();
    int latency;
    int clock;
    logic [19:0] frequency;

    // A shared clk_a and clk_b edge starts the tone on the bench's clk_dp clock
    if (on_edge(0) && on_edge(1))
      clock = active_rate;
    else if (on_edge(0))
      clock = 0;
    else if (on_edge(1))
      clock = 1;
    else begin
      report("tone_valid rose off every clk_a and clk_b edge");
      clock = active_rate;
    end
    active_rate = clock;

    if (in_tone)
      report("tone started while the previous tone was still running");
    if (!strobe_pending) begin
      report("tone started without a strobe");
      latency = L_TONE;
    end else begin
      latency = int'(edges[clock] - strobe_edges[clock]) - 1;
    end
    strobe_pending = 0;
    if (latency > latency_worst)
      latency_worst = latency;
    if (latency != L_TONE)
      report($sformatf("strobe to first tone sample %0d cycles, expected %0d", latency, L_TONE));

    tone_clock = clock;
    s_edge = edges[clock] - latency;
    in_tone = 1;
    tone_starts++;
    changes_other_at_start = clock == 0 ? changes_on_b : changes_on_a;
    lb_en_fall_edge = -1;
    decision_edge = -1;

    // RF control on the pins from strobe edge + 2
    if (rf_lb_en !== 1'b1)
      report("rf_lb_en low at the first tone sample");
    else if (rf_lb_en_rise != time_of(s_edge + LO_DELAY))
      report($sformatf("rf_lb_en rose at %t, not at strobe edge + %0d", rf_lb_en_rise, LO_DELAY));
    if (lo_change_time > time_of(s_edge + LO_DELAY))
      report("rf_lo_phase changed after strobe edge + 2");
    if (rf_lo_phase !== LO_0 && rf_lo_phase !== LO_45)
      report($sformatf("rf_lo_phase %0d at the first tone sample", rf_lo_phase));

    // Which tone this is
    chain = rf_chain;
    deferred_restart = rf_lo_phase === LO_45;
    if (deferred_restart) begin
      tone_index = last_index < 0 ? 0 : last_index;
      deferred_restarts++;
      if (chain != last_chain)
        report($sformatf("deferred third capture on chain %0d after chain %0d", chain, last_chain));
      if (!last_needs_restart_check)
        report("a tone restarted at 45 degrees with no tone waiting for its third capture");
      else if (last_third_ruled_out)
        report("third capture deferred although it fitted in the guard window and the decision was in time");
    end else if (restart_pending) begin
      tone_index = 0;
      if (chain != first_chain(chain_mask))
        report($sformatf("run started on chain %0d, mask %b", chain, chain_mask));
    end else if (chain != last_chain) begin
      tone_index = 0;
      if (last_index != tone_count - 1)
        report($sformatf("chain %0d left after tone %0d of %0d", last_chain, last_index, tone_count));
      if (chain != next_chain(chain_mask, last_chain))
        report($sformatf("chain %0d followed chain %0d, mask %b", chain, last_chain, chain_mask));
    end else begin
      tone_index = last_index + 1;
      if (tone_index >= tone_count) begin
        report($sformatf("tone %0d started, tone count %0d", tone_index, tone_count));
        tone_index = tone_count - 1;
      end
    end
    restart_pending = 0;
    last_chain = chain;
    last_index = tone_index;
    last_needs_restart_check = 0;
    if (!deferred_restart) begin
      started_chain.push_back(chain);
      started_index.push_back(tone_index);
    end

    frequency = tone_table[tone_index][19:0];
    grid_step = {{22{frequency[19]}}, frequency[19:10]};
    amplitude = tone_table[tone_index][27:20];

    // Slot 0 (slot 2 on a deferred restart) from strobe edge + SETTLE
    third_in_guard = 0;
    fits = 0;
    for (int i = 0; i < 3; i++)
      slot_done[i] = 0;
    slot = deferred_restart ? 2 : 0;
    slot_open = 1;
    slot_start_min = s_edge + settle[clock];
    slot_count = 0;
  endtask

  // One tick of the tone's clock, just after its edge
  task automatic step();
    longint edge_number;
    longint n;
    logic [31:0] expected;
    int changes_other;

    if (!in_tone)
      return;
    edge_number = edges[tone_clock];

    changes_other = tone_clock == 0 ? changes_on_b : changes_on_a;
    if (changes_other != changes_other_at_start) begin
      report("a datapath output changed on the other clock during a tone");
      changes_other_at_start = changes_other;
    end

    // Capture windows from the loopback samples at the pin flop
    if (slot_open && lb_valid === 1'b1 && edge_number >= slot_start_min) begin
      slot_count++;
      if (slot_count == CAPTURE_LENGTH)
        slot_complete(edge_number);
    end

    if (tone_valid !== 1'b1) begin
      tone_stop(edge_number);
      return;
    end

    // Samples, one a cycle without gaps
    n = edge_number - s_edge - L_TONE;
    expected = tone_sample(cordic_grid[(n * longint'($signed(grid_step))) & 1023], amplitude);
    if (tone_data !== expected)
      report($sformatf("chain %0d tone %0d sample %0d: tone_data %h, expected %h",
                       chain, tone_index, n, tone_data, expected));
    if (rf_chain !== chain[1:0])
      report("rf_chain changed during the tone");

    // rf_lb_en falls two edges after the stop decision, ten edges before tone_valid
    if (rf_lb_en !== 1'b1 && lb_en_fall_edge < 0)
      lb_en_falls(edge_number);
    if (lb_en_fall_edge < 0)
      check_lo(edge_number);
  endtask

  // LO pins: 0 (45 on a deferred restart) from strobe edge + 2, 90 two edges
  // after slot 0's capture_done, 45 two edges after a decision for a third
  // capture in the guard window
  task automatic check_lo(input longint edge_number);
    logic [1:0] expected;
    if (edge_number < s_edge + LO_DELAY)
      return;
    if (deferred_restart) begin
      if (rf_lo_phase !== LO_45)
        report($sformatf("rf_lo_phase %0d during a deferred third capture", rf_lo_phase));
      return;
    end
    if (!slot_done[0] || edge_number < slot_end[0] + L_CAP + LO_DELAY)
      expected = LO_0;
    else if (third_in_guard || (slot_done[1] && rf_lo_phase === LO_45))
      expected = LO_45;
    else
      expected = LO_90;
    if (rf_lo_phase !== expected) begin
      report($sformatf("rf_lo_phase %0d at edge s + %0d, expected %0d", rf_lo_phase, edge_number - s_edge, expected));
      return;
    end
    if (expected == LO_45 && !third_in_guard) begin
      third_in_guard = 1;
      third_in_guard_count++;
      decision_edge = edge_number - LO_DELAY;
      if (!fits || decision_edge - slot_end[1] > D_DECIDE)
        report($sformatf("third capture in the guard window, but fits %0d and decision %0d cycles after slot 1",
                         fits, decision_edge - slot_end[1]));
      slot = 2;
      slot_open = 1;
      slot_count = 0;
      slot_start_min = decision_edge + settle[tone_clock];
    end
  endtask

  task automatic slot_complete(input longint edge_number);
    slot_end[slot] = edge_number;
    slot_done[slot] = 1;
    slot_open = 0;
    last_capture_time[chain][tone_index] = $realtime;
    last_capture_edge = edge_number;
    capture_period[chain][tone_index] = time_of(edge_number) - time_of(edge_number - 1);
    if (slot == 0) begin
      slot = 1;
      slot_open = 1;
      slot_count = 0;
      slot_start_min = edge_number + settle[tone_clock];
    end else if (slot == 1) begin
      fits = (edge_number - s_edge) + D_DECIDE + settle[tone_clock] + CAPTURE_LENGTH <= guard[tone_clock];
    end
  endtask

  task automatic lb_en_falls(input longint edge_number);
    lb_en_fall_edge = edge_number;
    if (third_in_guard || deferred_restart) begin
      if (!slot_done[2])
        report($sformatf("chain %0d tone %0d: rf_lb_en fell before slot 2 was complete", chain, tone_index));
      else if (edge_number != slot_end[2] + L_CAP + LO_DELAY)
        report($sformatf("rf_lb_en fell %0d edges after slot 2's last sample, expected %0d",
                         edge_number - slot_end[2], L_CAP + LO_DELAY));
    end else begin
      decision_edge = edge_number - LO_DELAY;
      if (!slot_done[1])
        report($sformatf("chain %0d tone %0d: rf_lb_en fell before slot 1 was complete (slot %0d, %0d samples)",
                         chain, tone_index, slot, slot_count));
    end
  endtask

  task automatic tone_stop(input longint edge_number);
    in_tone = 0;
    if (lb_en_fall_edge < 0)
      report("tone_valid fell before rf_lb_en");
    else if (edge_number != lb_en_fall_edge + TONE_DRAIN)
      report($sformatf("tone_valid fell %0d edges after rf_lb_en, expected %0d", edge_number - lb_en_fall_edge, TONE_DRAIN));
    last_needs_restart_check = !deferred_restart && !third_in_guard;
    last_third_ruled_out = fits && decision_edge >= 0 && slot_done[1] && decision_edge - slot_end[1] <= D_DECIDE;
    stop_time = $realtime;
    tones_completed++;
  endtask

endmodule
