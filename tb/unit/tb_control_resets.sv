`timescale 1ps/1ps
// Unit bench of iqc_ahb and iqc_sequencer joined as in the top, with their reset
// synchronizers, for a reset of one domain in each cycle of a handshake
// Run from the repository root: verilator --binary --timing -Wno-fatal -f tb/unit/control_resets.f --top-module tb_control_resets --Mdir build/tb_control_resets && build/tb_control_resets/Vtb_control_resets
module tb_control_resets;

reg hclk = 0;
reg clk_dp = 0;
always #1250 hclk = ~hclk;
// clk_dp from rate A, the release's clk_a or a grade's from +clk_a_period_ps to the nearest ps,
// slowed down in the reset sweeps
real period_a = 904.2;
integer fastest_half;
integer dp_half;
initial begin
    void'($value$plusargs("clk_a_period_ps=%f", period_a));
    fastest_half = $rtoi(period_a / 2.0 + 0.5);
    dp_half = fastest_half;
    forever #(dp_half) clk_dp = ~clk_dp;
end

reg hresetn = 0;
reg dp_rst_n = 0;
reg hsel = 0;
reg [11:0] haddr = 0;
reg [1:0] htrans = 0;
reg hwrite = 0;
reg [2:0] hsize = 2;
reg [31:0] hwdata = 0;
wire hreadyout, hresp, irq;
wire [31:0] hrdata;
wire hready = hreadyout;

wire rst_dp_n, rst_h_dp_n, rst_dp_h_n;
iqc_reset_sync u_rst_dp (.clk(clk_dp), .reset_n_in(dp_rst_n), .reset_n_out(rst_dp_n));
iqc_reset_sync u_rst_h_dp (.clk(clk_dp), .reset_n_in(hresetn), .reset_n_out(rst_h_dp_n));
iqc_reset_sync u_rst_dp_h (.clk(hclk), .reset_n_in(dp_rst_n), .reset_n_out(rst_dp_h_n));

wire [6:0] cfg_tone_count;
wire [3:0] cfg_chain_mask;
wire [15:0] cfg_settle_a, cfg_settle_b, cfg_cond_thresh;
wire [17:0] cfg_guard_a, cfg_guard_b;
wire [31:0] cfg_pivot_floor;
wire start_toggle, abort_toggle, rate_request;
wire bridge_req_toggle, bridge_write, bridge_ack_toggle, bridge_error;
wire [11:0] bridge_addr;
wire [31:0] bridge_wdata, bridge_rdata;
wire done_toggle, done_aborted, rate_applied, clear_valid;
wire [3:0] done_fit_fail, chain_active;
wire [2:0] strobe_miss_gray;

iqc_ahb u_ahb (
    .hclk(hclk), .hrst_n(hresetn), .dp_reset_h_n(rst_dp_h_n), .dp_clk_run(1'b1),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata),
    .hready(hready), .hreadyout(hreadyout), .hresp(hresp), .hrdata(hrdata), .irq(irq),
    .cfg_tone_count(cfg_tone_count), .cfg_chain_mask(cfg_chain_mask), .cfg_settle_a(cfg_settle_a),
    .cfg_settle_b(cfg_settle_b), .cfg_guard_a(cfg_guard_a), .cfg_guard_b(cfg_guard_b),
    .cfg_cond_thresh(cfg_cond_thresh), .cfg_pivot_floor(cfg_pivot_floor),
    .start_toggle(start_toggle), .abort_toggle(abort_toggle), .rate_request(rate_request),
    .bridge_req_toggle(bridge_req_toggle), .bridge_write(bridge_write), .bridge_addr(bridge_addr),
    .bridge_wdata(bridge_wdata), .bridge_ack_toggle(bridge_ack_toggle), .bridge_rdata(bridge_rdata),
    .bridge_error(bridge_error), .done_toggle(done_toggle), .done_aborted(done_aborted),
    .done_fit_fail(done_fit_fail), .rate_applied(rate_applied), .chain_active(chain_active),
    .strobe_miss_gray(strobe_miss_gray), .coef_valid(4'd0), .clear_valid(clear_valid)
);

wire [1:0] rf_chain, rf_lo_phase;
wire rf_lb_en, run_abort, tone_start, tone_stop, capture_go, capture_set, new_tone, deferred;
wire fit_clear, fit_update, fit_solve;
wire [19:0] tone_freq, solve_freq, fit_freq;
wire [7:0] tone_amp;
wire [1:0] capture_slot, chain;
wire [15:0] capture_settle, cond_thresh;
wire [5:0] tone_index;
wire [47:0] fit_b_tx, fit_b_rx;
wire [31:0] pivot_floor;

iqc_sequencer u_seq (
    .clk(clk_dp), .rst_dp_n(rst_dp_n), .rst_h_dp_n(rst_h_dp_n), .scan_en(1'b0),
    .tdd_strobe(1'b0), .rf_chain(rf_chain), .rf_lo_phase(rf_lo_phase), .rf_lb_en(rf_lb_en),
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
    .tone_running(1'b0),
    .capture_go(capture_go), .capture_set(capture_set), .capture_slot(capture_slot),
    .capture_settle(capture_settle), .capture_done(1'b0), .capture_done_set(1'b0),
    .capture_done_slot(2'd0), .capture_busy(1'b0),
    .slot_read_done(1'b0), .slot_read_set(1'b0), .slot_read_slot(2'd0), .slot_span(16'd0),
    .new_tone(new_tone), .tone_index(tone_index), .chain(chain), .solve_freq(solve_freq),
    .deferred(deferred), .cond_thresh(cond_thresh), .decision_valid(1'b0), .need_third(1'b0),
    .result_valid(1'b0), .result_entry(256'd0),
    .fit_clear(fit_clear), .fit_update(fit_update), .fit_b_tx(fit_b_tx), .fit_b_rx(fit_b_rx),
    .fit_freq(fit_freq), .fit_solve(fit_solve), .pivot_floor(pivot_floor), .fit_busy(1'b0),
    .fit_done(1'b0), .fit_fail(1'b0)
);

`include "ahb_unit_master.svh"


// every data phase ends within 43 cycles
integer low_run = 0;
always @(posedge hclk) begin
    if (!hreadyout) low_run = low_run + 1;
    else low_run = 0;
    if (low_run > 43) begin
        $display("FAIL hreadyout low for more than 43 cycles");
        errors = errors + 1;
        low_run = 0;
    end
end

// runs started on clk_dp
integer dp_starts = 0;
always @(posedge clk_dp) if (u_seq.run_state == 3'd0 && u_seq.start_event && u_seq.rst_n) dp_starts = dp_starts + 1;

reg resp;
integer waits;
reg [31:0] data;
integer k;
integer j;
integer starts_before;
reg aborted_seen;

task setup_config;
begin
    wr(12'h008, 8, resp, waits);
    wr(12'h00C, 1, resp, waits);
end
endtask

task wait_dp_open;
    integer n;
begin
    n = 0;
    data = 32'h20;
    while (data[5] && n < 50) begin
        rd(12'h004, data, resp, waits);
        n = n + 1;
    end
end
endtask

initial begin
    repeat (12) @(posedge hclk);
    #1;
    hresetn = 1;
    dp_rst_n = 1;
    repeat (8) @(posedge hclk);

    for (j = 0; j < 8; j = j + 1) wr(12'h400 + 4 * j, {8'(j + 1), 20'((j + 1) * 1024)}, resp, waits);
    rd(12'h40C, data, resp, waits);
    check(resp == 0 && data == {4'd0, 8'd4, 20'd4096}, "tone table write and read through both ends");

    // hresetn alone at each cycle after a START
    for (k = 0; k < 14; k = k + 1) begin
        dp_half = fastest_half + 37 * k;
        setup_config;
        starts_before = dp_starts;
        wr(12'h000, 32'h1, resp, waits);
        repeat (k) @(posedge hclk);
        #1;
        hresetn = 0;
        repeat (8) @(posedge hclk);
        #1;
        hresetn = 1;
        // first access after the reset: CTRL write and read-back
        clear_list;
        add(1, 1, 12'h000, 32'h8);
        add(1, 0, 12'h000, 0);
        add(1, 0, 12'h004, 0);
        add(0, 0, 0, 0);
        run_list;
        check(r_resp[0] == 0 && r_resp[1] == 0 && r_rdata[1] == 32'h8, "CTRL write and read-back right after hresetn");
        check(r_rdata[2][0] == 0, "BUSY clear after hresetn");
        repeat (40) @(posedge hclk);
        check(u_seq.run_state == 3'd0, "no run on clk_dp after hresetn");
        wr(12'h000, 32'h0, resp, waits);
    end
    $display("INFO starts seen on clk_dp during the hresetn sweep: %0d", dp_starts);

    // dp_rst_n alone at each cycle after a START
    for (k = 0; k < 14; k = k + 1) begin
        dp_half = fastest_half + 41 * k;
        setup_config;
        wr(12'h000, 32'h1, resp, waits);
        repeat (k) @(posedge hclk);
        #1;
        dp_rst_n = 0;
        #32000;
        dp_rst_n = 1;
        rd(12'h004, data, resp, waits);
        check(data[0] == 0 && data[7] == 1, "dp_rst_n: BUSY clear, ABORTED set");
        // a table access in the first cycle after the datapath side opens
        wait_dp_open;
        rd(12'h408, data, resp, waits);
        check(resp == 0 && data == {4'd0, 8'd3, 20'd3072}, "first table read after dp_rst_n");
        repeat (40) @(posedge hclk);
        check(u_seq.run_state == 3'd0, "no run on clk_dp after dp_rst_n");
        wr(12'h004, 32'h80, resp, waits);
    end

    // dp_rst_n alone at each cycle of a bridge read
    for (k = 0; k < 16; k = k + 1) begin
        dp_half = fastest_half + 29 * k;
        fork
            begin
                rd(12'h410, data, resp, waits);
            end
            begin
                repeat (k) @(posedge hclk);
                #1;
                dp_rst_n = 0;
                #32000;
                dp_rst_n = 1;
            end
        join
        check(waits <= 41, "bridge read ends within its bound under dp_rst_n");
        check(resp == 1 || data == {4'd0, 8'd5, 20'd5120}, "bridge read under dp_rst_n: ERROR or the right word");
        wait_dp_open;
        rd(12'h414, data, resp, waits);
        check(resp == 0 && data == {4'd0, 8'd6, 20'd6144}, "next bridge read after dp_rst_n is right");
    end

    // dp_rst_n alone at each cycle of a bridge write
    for (k = 0; k < 16; k = k + 1) begin
        dp_half = fastest_half + 31 * k;
        fork
            begin
                wr(12'h418, {8'(k + 100), 20'(k * 1024 + 1024)}, resp, waits);
            end
            begin
                repeat (k) @(posedge hclk);
                #1;
                dp_rst_n = 0;
                #32000;
                dp_rst_n = 1;
            end
        join
        check(waits <= 42, "bridge write ends within its bound under dp_rst_n");
        wait_dp_open;
        rd(12'h418, data, resp, waits);
        check(resp == 0, "read after an interrupted write");
        rd(12'h41C, data, resp, waits);
        check(resp == 0 && data == {4'd0, 8'd8, 20'd8192}, "neighbour entry unchanged");
    end

    repeat (10) @(posedge hclk);
    if (errors == 0) $display("PASS tb_control_resets");
    else $display("FAIL tb_control_resets: %0d errors", errors);
    $finish;
end

endmodule
