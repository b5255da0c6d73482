`timescale 1ps/1ps
// Unit bench of iqc_sequencer with the tone generator, capture unit and
// correlator, and behavioural solver and fit
// Run from the repository root: verilator --binary --timing -Wno-fatal -f tb/unit/sequencer.f --top-module tb_sequencer --Mdir build/tb_sequencer && build/tb_sequencer/Vtb_sequencer
module tb_sequencer;

reg clk = 0;
always #452 clk = ~clk;

reg rst_dp_n = 0;
reg rst_h_dp_n = 0;
reg tdd_strobe = 0;

// configuration and hclk-side controls
reg  [6:0]  cfg_tone_count = 3;
reg  [3:0]  cfg_chain_mask = 4'b0101;
reg  [15:0] cfg_settle_a = 64;
reg  [15:0] cfg_settle_b = 48;
reg  [17:0] cfg_guard_a = 8192;
reg  [17:0] cfg_guard_b = 6144;
reg  [15:0] cfg_cond_thresh = 16'h8000;
reg  [31:0] cfg_pivot_floor = 16;
reg start_toggle = 0;
reg abort_toggle = 0;
reg rate_request = 0;
reg bridge_req_toggle = 0;
reg bridge_write = 0;
reg [11:0] bridge_addr = 0;
reg [31:0] bridge_wdata = 0;

wire bridge_ack_toggle;
wire [31:0] bridge_rdata;
wire bridge_error;
wire done_toggle, done_aborted;
wire [3:0] done_fit_fail, chain_active;
wire [2:0] strobe_miss_gray;
wire rate_applied, run_abort;
wire [1:0] rf_chain, rf_lo_phase;
wire rf_lb_en;
wire tone_start, tone_stop, tone_running;
wire [19:0] tone_freq;
wire [7:0] tone_amp;
wire capture_go, capture_set, capture_done, capture_done_set, capture_busy;
wire [1:0] capture_slot, capture_done_slot;
wire [15:0] capture_settle;
wire slot_read_done, slot_read_set;
wire [1:0] slot_read_slot;
wire [15:0] slot_span;
wire new_tone;
wire [5:0] tone_index;
wire [1:0] chain;
wire [19:0] solve_freq;
wire deferred;
wire [15:0] cond_thresh;
reg decision_valid = 0;
reg need_third = 0;
reg result_valid = 0;
reg [255:0] result_entry = 0;
wire fit_clear, fit_update, fit_solve;
wire [47:0] fit_b_tx, fit_b_rx;
wire [19:0] fit_freq;
wire [31:0] pivot_floor;
reg fit_busy = 0;
reg fit_done = 0;
reg fit_fail = 0;

wire rst_n = rst_dp_n & rst_h_dp_n;

iqc_sequencer dut (
    .clk(clk), .rst_dp_n(rst_dp_n), .rst_h_dp_n(rst_h_dp_n), .scan_en(1'b0),
    .tdd_strobe(tdd_strobe), .rf_chain(rf_chain), .rf_lo_phase(rf_lo_phase), .rf_lb_en(rf_lb_en),
    .cfg_tone_count(cfg_tone_count), .cfg_chain_mask(cfg_chain_mask), .cfg_settle_a(cfg_settle_a),
    .cfg_settle_b(cfg_settle_b), .cfg_guard_a(cfg_guard_a), .cfg_guard_b(cfg_guard_b),
    .cfg_cond_thresh(cfg_cond_thresh), .cfg_pivot_floor(cfg_pivot_floor),
    .start_toggle(start_toggle), .abort_toggle(abort_toggle), .rate_request(rate_request),
    .bridge_req_toggle(bridge_req_toggle), .bridge_write(bridge_write), .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata), .bridge_ack_toggle(bridge_ack_toggle), .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error), .done_toggle(done_toggle), .done_aborted(done_aborted),
    .done_fit_fail(done_fit_fail), .chain_active(chain_active), .strobe_miss_gray(strobe_miss_gray),
    .rate_applied(rate_applied), .run_abort(run_abort),
    .tone_start(tone_start), .tone_freq(tone_freq), .tone_amp(tone_amp), .tone_stop(tone_stop),
    .tone_running(tone_running),
    .capture_go(capture_go), .capture_set(capture_set), .capture_slot(capture_slot),
    .capture_settle(capture_settle), .capture_done(capture_done), .capture_done_set(capture_done_set),
    .capture_done_slot(capture_done_slot), .capture_busy(capture_busy),
    .slot_read_done(slot_read_done), .slot_read_set(slot_read_set), .slot_read_slot(slot_read_slot),
    .slot_span(slot_span),
    .new_tone(new_tone), .tone_index(tone_index), .chain(chain), .solve_freq(solve_freq),
    .deferred(deferred), .cond_thresh(cond_thresh), .decision_valid(decision_valid),
    .need_third(need_third), .result_valid(result_valid), .result_entry(result_entry),
    .fit_clear(fit_clear), .fit_update(fit_update), .fit_b_tx(fit_b_tx), .fit_b_rx(fit_b_rx),
    .fit_freq(fit_freq), .fit_solve(fit_solve), .pivot_floor(pivot_floor), .fit_busy(fit_busy),
    .fit_done(fit_done), .fit_fail(fit_fail)
);

wire [31:0] tone_data;
wire tone_valid;

iqc_tone_gen u_tone_gen (
    .clk(clk), .rst_n(rst_n), .tone_start(tone_start), .tone_freq(tone_freq), .tone_amp(tone_amp),
    .tone_stop(tone_stop), .tone_data(tone_data), .tone_valid(tone_valid), .tone_running(tone_running)
);

// loopback, 6 cycles
reg [31:0] lb_pipe_data [0:5];
reg [5:0]  lb_pipe_valid = 0;
integer p;
always @(posedge clk) begin
    lb_pipe_data[0] <= tone_data;
    lb_pipe_valid[0] <= tone_valid;
    for (p = 1; p < 6; p = p + 1) begin
        lb_pipe_data[p] <= lb_pipe_data[p-1];
        lb_pipe_valid[p] <= lb_pipe_valid[p-1];
    end
end

wire corr_req_valid, corr_req_ready, corr_req_set;
wire [1:0] corr_req_slot;
wire [9:0] corr_req_v_start;
wire [19:0] corr_req_freq;
wire rd_valid, rd_set, rd_data_valid;
wire [1:0] rd_slot;
wire [8:0] rd_word;
wire [63:0] rd_data;

iqc_capture u_capture (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lb_data(lb_pipe_data[5]), .lb_valid(lb_pipe_valid[5]),
    .tone_start(tone_start), .tone_freq(tone_freq), .run_abort(run_abort), .capture_go(capture_go),
    .capture_set(capture_set), .capture_slot(capture_slot), .capture_settle(capture_settle),
    .capture_busy(capture_busy), .capture_done(capture_done), .capture_done_set(capture_done_set),
    .capture_done_slot(capture_done_slot),
    .corr_req_valid(corr_req_valid), .corr_req_ready(corr_req_ready), .corr_req_set(corr_req_set),
    .corr_req_slot(corr_req_slot), .corr_req_v_start(corr_req_v_start), .corr_req_freq(corr_req_freq),
    .rd_valid(rd_valid), .rd_set(rd_set), .rd_slot(rd_slot), .rd_word(rd_word), .rd_data(rd_data),
    .rd_data_valid(rd_data_valid)
);

wire corr_valid;
wire [1:0] corr_slot;
wire [43:0] corr_t_re, corr_t_im, corr_i_re, corr_i_im;

iqc_correlator u_correlator (
    .clk(clk), .rst_n(rst_n), .run_abort(run_abort),
    .corr_req_valid(corr_req_valid), .corr_req_ready(corr_req_ready), .corr_req_set(corr_req_set),
    .corr_req_slot(corr_req_slot), .corr_req_v_start(corr_req_v_start), .corr_req_freq(corr_req_freq),
    .rd_valid(rd_valid), .rd_set(rd_set), .rd_slot(rd_slot), .rd_word(rd_word), .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .corr_valid(corr_valid), .corr_slot(corr_slot), .corr_t_re(corr_t_re), .corr_t_im(corr_t_im),
    .corr_i_re(corr_i_re), .corr_i_im(corr_i_im),
    .slot_read_done(slot_read_done), .slot_read_set(slot_read_set), .slot_read_slot(slot_read_slot),
    .slot_span(slot_span)
);

// edge counter and bench-side strobe pin copy
integer cycle = 0;
reg strobe_seen_pin = 0;
always @(posedge clk) begin
    cycle <= cycle + 1;
    strobe_seen_pin <= tdd_strobe;
end

integer errors = 0;
task check(input cond, input string what);
begin
    if (!cond) begin
        $display("FAIL %s (cycle %0d)", what, cycle);
        errors = errors + 1;
    end
end
endtask

// Solver model: decision after slot 1, result after the last slot
reg [63:0] third_table = 0;
reg [5:0]  solve_tone = 0;
reg        solve_third = 0;
integer    decide_delay = 60;
integer    decide_at = -1;
integer    result_at = -1;
integer    results_seen = 0;

always @(posedge clk) begin
    decision_valid <= 0;
    result_valid <= 0;
    if (new_tone) begin
        solve_tone <= tone_index;
        solve_third <= third_table[tone_index];
    end
    if (corr_valid && corr_slot == 1) decide_at <= cycle + decide_delay;
    if (corr_valid && ((corr_slot == 1 && !solve_third) || corr_slot == 2)) result_at <= cycle + 90;
    if (cycle == decide_at) begin
        decision_valid <= 1;
        need_third <= solve_third;
    end
    if (cycle == result_at) begin
        result_valid <= 1;
        result_entry <= 0;
        result_entry[23:0] <= {16'hB0, 2'b0, solve_tone};
        result_entry[47:24] <= 24'h000111;
        result_entry[71:48] <= 24'h000222;
        result_entry[95:72] <= 24'h000333;
        result_entry[208] <= 1;
        result_entry[209] <= solve_third;
        result_entry[210] <= deferred;
        result_entry[213:212] <= chain;
        result_entry[243:224] <= solve_freq;
        results_seen = results_seen + 1;
    end
end

// Fit model
integer fit_left = 0;
reg solving = 0;
reg [3:0] fail_table = 4'b0100;
integer clears = 0;
integer updates = 0;
integer solves = 0;
always @(posedge clk) begin
    fit_done <= 0;
    if ((fit_clear || fit_update || fit_solve) && fit_busy) begin
        $display("FAIL fit pulse while fit_busy (cycle %0d)", cycle);
        errors = errors + 1;
    end
    if (fit_clear || fit_update) begin
        fit_busy <= 1;
        fit_left <= 30;
        if (fit_clear) clears = clears + 1;
        if (fit_update) updates = updates + 1;
    end else if (fit_solve) begin
        fit_busy <= 1;
        fit_left <= 300;
        solving <= 1;
        solves = solves + 1;
    end else if (fit_left > 0) begin
        fit_left <= fit_left - 1;
        if (fit_left == 1) begin
            fit_busy <= 0;
            if (solving) begin
                fit_done <= 1;
                fit_fail <= fail_table[chain];
                solving <= 0;
            end
        end
    end
    if (run_abort) begin
        fit_busy <= 0;
        fit_left <= 0;
        solving <= 0;
    end
end

// Schedule monitor: strobe to tone, RF pins, LO sequence, slot edges
integer s_edge = -1;
reg defer_start = 0;
integer deferred_starts = 0;
integer misses = 0;
integer first_valid_edge = -1;
integer worst_strobe_to_tone = 0;
integer tones_started = 0;
integer e_last [0:2];
integer lo_changes = 0;
reg [1:0] last_lo = 0;
reg last_tone_valid = 0;
reg [7:0] lo_trace = 0;
always @(posedge clk) begin
    // tone_start is decoded in the cycle after edge s
    if (tone_start) begin
        s_edge <= cycle - 1;
        tones_started <= tones_started + 1;
        check(strobe_seen_pin && u_capture.tone_start, "tone_start in the cycle after the strobe pin edge");
    end
    if (tone_valid && !last_tone_valid && s_edge >= 0) begin
        if (cycle - 1 - s_edge > worst_strobe_to_tone) worst_strobe_to_tone = cycle - 1 - s_edge;
    end
    last_tone_valid <= tone_valid;
    if (tone_start) defer_start <= (dut.tone_state == 4'd8);
    if (s_edge >= 0 && cycle - 1 == s_edge + 2) begin
        check(rf_lb_en == 1, "rf_lb_en on the pins after edge s + 2");
        check(rf_lo_phase == (defer_start ? 2'd2 : 2'd0), "LO phase on the pins after edge s + 2");
        if (defer_start) deferred_starts = deferred_starts + 1;
    end
    if (dut.count_misses) misses = misses + 1;
    if (rf_lo_phase != last_lo) begin
        lo_trace <= {lo_trace[5:0], rf_lo_phase};
        lo_changes = lo_changes + 1;
    end
    last_lo <= rf_lo_phase;
    // last sample pin edge of each slot, from the capture unit
    if (u_capture.take && u_capture.take_last) e_last[u_capture.take_slot] = cycle - 1;
end

// fits decisions seen
integer defers = 0;
integer thirds_now = 0;
always @(posedge clk) begin
    if (dut.decision_take && need_third) begin
        if (dut.third_now) thirds_now = thirds_now + 1;
        else defers = defers + 1;
    end
end

// bridge access from the bench (toggle protocol)
task bridge_read(input [11:0] a, output [31:0] d, output err);
    reg old;
    integer n;
begin
    old = bridge_ack_toggle;
    @(posedge clk);
    #1;
    bridge_addr = a;
    bridge_write = 0;
    bridge_req_toggle = ~bridge_req_toggle;
    n = 0;
    while (bridge_ack_toggle == old && n < 100) begin
        @(posedge clk);
        n = n + 1;
    end
    #1;
    d = bridge_rdata;
    err = bridge_error;
    if (n >= 100) begin
        $display("FAIL bridge no answer");
        errors = errors + 1;
    end
end
endtask

task bridge_write_word(input [11:0] a, input [31:0] d);
    reg old;
    integer n;
begin
    old = bridge_ack_toggle;
    @(posedge clk);
    #1;
    bridge_addr = a;
    bridge_wdata = d;
    bridge_write = 1;
    bridge_req_toggle = ~bridge_req_toggle;
    n = 0;
    while (bridge_ack_toggle == old && n < 100) begin
        @(posedge clk);
        n = n + 1;
    end
end
endtask

// strobes
integer strobe_period = 6000;
reg strobes_on = 0;
integer strobe_count = 0;
always @(posedge clk) begin
    if (strobes_on) begin
        strobe_count <= (strobe_count >= strobe_period - 1) ? 0 : strobe_count + 1;
        tdd_strobe <= #1 (strobe_count < 4);
    end else begin
        tdd_strobe <= #1 0;
        strobe_count <= 0;
    end
end

task wait_done(input integer limit);
    reg old;
    integer n;
begin
    old = done_toggle;
    n = 0;
    while (done_toggle == old && n < limit) begin
        @(posedge clk);
        n = n + 1;
    end
    if (n >= limit) begin
        $display("FAIL run did not finish in %0d cycles", limit);
        errors = errors + 1;
    end
end
endtask

reg [31:0] data;
reg err;
integer k;
integer e1s;
integer boundary;

initial begin
    repeat (5) @(posedge clk);
    #1;
    rst_dp_n = 1;
    rst_h_dp_n = 1;
    repeat (5) @(posedge clk);

    // tone table: tones at bins 3, 5, 7 with amplitude 200
    for (k = 0; k < 3; k = k + 1) bridge_write_word(12'h400 + 4 * k, {8'd200, 20'((2 * k + 3) * 1024)});
    bridge_read(12'h404, data, err);
    check(!err && data == {4'd0, 8'd200, 20'd5120}, "tone table read back");
    bridge_read(12'h100, data, err);
    check(err, "bridge error for an unmapped address");

    // run 1: two chains, three tones, tone 1 needs a third capture (fits)
    third_table = 64'b010;
    strobes_on = 1;
    #1;
    start_toggle = ~start_toggle;
    wait_done(200000);
    check(done_aborted == 0 && done_fit_fail == 4'b0100, "run 1 done, chain 2 fit failure reported");
    check(worst_strobe_to_tone == 12, "strobe to tone 12 cycles");
    check(results_seen == 6, "six results");
    check(clears == 2 && solves == 2 && updates == 6, "fit clear, update and solve counts");
    check(thirds_now == 2 && defers == 0, "third captures taken in the guard period");
    e1s = e_last[1];
    $display("INFO strobe_to_tone %0d thirds %0d defers %0d", worst_strobe_to_tone, thirds_now, defers);
    bridge_read(12'h800 + 32 * 1 + 0, data, err);
    check(!err && data[5:0] == 1 && data[15:8] == 8'hB0, "results entry 1 word 0");
    bridge_read(12'h800 + 32 * 1 + 28, data, err);
    check(data[19:0] == 20'd5120, "results entry 1 word 7 holds F");
    bridge_read(12'h030, data, err);
    $display("INFO PERF0 set %0d latency %0d", data[15:0], data[31:16]);
    check(data[15:0] == 3072, "worst set read span 3072 with a third capture");
    bridge_read(12'h034, data, err);
    $display("INFO PERF1 slot %0d set %0d", data[15:0], data[31:16]);

    // run 2: tone 0 needs a third capture, guard at the exact boundary
    // e1 - s = 2 SETTLE + 2046 with a continuous stream; the test passes at GUARD = that + 1280 + SETTLE + 1024
    boundary = 2 * 64 + 2046 + 1280 + 64 + 1024;
    cfg_chain_mask = 4'b0001;
    cfg_guard_a = boundary;
    third_table = 64'b001;
    thirds_now = 0;
    defers = 0;
    #1;
    start_toggle = ~start_toggle;
    wait_done(200000);
    check(thirds_now == 1 && defers == 0, "guard at the boundary: third capture in the same period");
    bridge_read(12'h800 + 24, data, err);
    check(data[18] == 0 && data[17] == 1, "entry 0 has THREE, not DEFERRED");
    cfg_guard_a = boundary - 1;
    thirds_now = 0;
    defers = 0;
    #1;
    start_toggle = ~start_toggle;
    wait_done(200000);
    check(thirds_now == 0 && defers == 1, "guard one below the boundary: deferred");
    bridge_read(12'h800 + 0, data, err);
    check(data[5:0] == 0, "deferred tone result written");
    bridge_read(12'h800 + 24, data, err);
    check(data[18] == 1 && data[17] == 1, "deferred tone entry has THREE and DEFERRED");
    $display("INFO LO trace %b, e1 - s of the last tone %0d", lo_trace, e_last[1] - s_edge);

    // run 3: abort mid-tone
    cfg_guard_a = 8192;
    third_table = 0;
    #1;
    start_toggle = ~start_toggle;
    wait (rf_lo_phase == 1);
    repeat (100) @(posedge clk);
    #1;
    abort_toggle = ~abort_toggle;
    wait_done(5000);
    check(done_aborted == 1, "abort gives an aborted done event");
    repeat (40) @(posedge clk);
    check(tone_running == 0 && rf_lb_en == 0 && capture_busy == 0, "abort stops the tone and the capture");

    // run 4: rate change mid-run restarts from the first chain
    cfg_chain_mask = 4'b0011;
    clears = 0;
    strobe_period = 2500;
    #1;
    start_toggle = ~start_toggle;
    wait (chain_active == 4'b0010);
    #1;
    rate_request = 1;
    wait_done(400000);
    check(rate_applied == 1, "rate applied");
    check(clears == 4, "restart from the first chain after the rate change");
    $display("INFO clears %0d", clears);

    check(strobe_miss_gray == ((misses % 8) ^ ((misses % 8) >> 1)), "missed-strobe Gray count");

    // hresetn alone keeps the applied rate, both resets clear it
    #1;
    rst_h_dp_n = 0;
    repeat (5) @(posedge clk);
    check(rate_applied == 1, "applied rate kept through the fabric reset");
    #1;
    rst_h_dp_n = 1;
    rst_dp_n = 0;
    rst_h_dp_n = 0;
    repeat (3) @(posedge clk);
    check(rate_applied == 0, "both resets clear the applied rate");

    $display("INFO cycles %0d, missed strobes %0d (Gray %b), deferred starts %0d", cycle, misses, strobe_miss_gray, deferred_starts);
    check(deferred_starts == 1, "one deferred restart seen at 45 degrees");
    if (errors == 0) $display("PASS tb_sequencer");
    else $display("FAIL tb_sequencer: %0d errors", errors);
    $finish;
end

endmodule
