`timescale 1ps/1ps
// Unit bench of iqc_ahb against a behavioural clk_dp side
// Run from the repository root: verilator --binary --timing -Wno-fatal -f tb/unit/ahb.f --top-module tb_ahb --Mdir build/tb_ahb && build/tb_ahb/Vtb_ahb
module tb_ahb;

reg hclk = 0;
reg clk_dp = 0;
always #1250 hclk = ~hclk;
// clk_dp at rate A: the release's clk_a, or a grade's from +clk_a_period_ps, to the nearest ps
real period_a = 904.2;
integer dp_half;
initial begin
    void'($value$plusargs("clk_a_period_ps=%f", period_a));
    dp_half = $rtoi(period_a / 2.0 + 0.5);
    forever #(dp_half) clk_dp = ~clk_dp;
end

reg         hrst_n = 0;
reg         dp_reset_h_n = 0;
reg         dp_clk_run = 1;
reg         hsel = 0;
reg  [11:0] haddr = 0;
reg  [1:0]  htrans = 0;
reg         hwrite = 0;
reg  [2:0]  hsize = 2;
reg  [31:0] hwdata = 0;
wire        hreadyout;
wire        hresp;
wire [31:0] hrdata;
wire        irq;
wire        hready = hreadyout;

wire [6:0]  cfg_tone_count;
wire [3:0]  cfg_chain_mask;
wire [15:0] cfg_settle_a, cfg_settle_b, cfg_cond_thresh;
wire [17:0] cfg_guard_a, cfg_guard_b;
wire [31:0] cfg_pivot_floor;
wire        start_toggle, abort_toggle, rate_request;
wire        bridge_req_toggle, bridge_write;
wire [11:0] bridge_addr;
wire [31:0] bridge_wdata;
reg         bridge_ack_toggle = 0;
reg  [31:0] bridge_rdata = 0;
reg         bridge_error = 0;
reg         done_toggle = 0;
reg         done_aborted = 0;
reg  [3:0]  done_fit_fail = 0;
reg         rate_applied = 0;
reg  [3:0]  chain_active = 0;
reg  [2:0]  strobe_miss_gray = 0;
reg  [3:0]  coef_valid = 4'h5;
wire        clear_valid;

iqc_ahb dut (
    .hclk(hclk), .hrst_n(hrst_n), .dp_reset_h_n(dp_reset_h_n), .dp_clk_run(dp_clk_run),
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
    .strobe_miss_gray(strobe_miss_gray), .coef_valid(coef_valid), .clear_valid(clear_valid)
);

// clk_dp side model
reg [27:0] tone_mem [0:63];
reg  [2:0] start_s, abort_s, bridge_s;
reg        start_seen = 0, abort_seen = 0, bridge_seen = 0;
reg        bridge_mute = 0;
integer    starts_seen = 0;
integer    aborts_seen = 0;
integer    bridge_writes = 0;
integer    bridge_reads = 0;

always @(posedge clk_dp) begin
    start_s <= {start_s[1:0], start_toggle};
    abort_s <= {abort_s[1:0], abort_toggle};
    bridge_s <= {bridge_s[1:0], bridge_req_toggle};
    rate_applied <= rate_request;
    if (!dp_reset_h_n) begin
        start_seen <= 0;
        abort_seen <= 0;
        bridge_seen <= 0;
        bridge_ack_toggle <= 0;
        done_toggle <= 0;
    end else begin
        if (start_s[1] != start_seen) begin
            start_seen <= start_s[1];
            starts_seen = starts_seen + 1;
        end
        if (abort_s[1] != abort_seen) begin
            abort_seen <= abort_s[1];
            aborts_seen = aborts_seen + 1;
            done_aborted <= 1;
            done_fit_fail <= 4'h0;
            done_toggle <= ~done_toggle;
        end
        if (bridge_s[1] != bridge_seen && !bridge_mute) begin
            bridge_seen <= bridge_s[1];
            bridge_error <= 0;
            if (bridge_write) begin
                bridge_writes = bridge_writes + 1;
                tone_mem[bridge_addr[7:2]] <= bridge_wdata[27:0];
                bridge_rdata <= 0;
            end else begin
                bridge_reads = bridge_reads + 1;
                if (bridge_addr[11:8] == 4'h4) bridge_rdata <= {4'd0, tone_mem[bridge_addr[7:2]]};
                else bridge_rdata <= {20'hABCDE, bridge_addr};
            end
            bridge_ack_toggle <= ~bridge_ack_toggle;
        end
    end
end

task dp_done(input aborted, input [3:0] fails);
begin
    @(posedge clk_dp);
    done_aborted <= aborted;
    done_fit_fail <= fails;
    @(posedge clk_dp);
    done_toggle <= ~done_toggle;
end
endtask

`include "ahb_unit_master.svh"

// Protocol assertions on every cycle
reg last_ready = 1;
reg last_resp = 0;
reg in_data = 0;
always @(negedge hclk) begin
    if (hrst_n) begin
        if (!last_ready && last_resp && !(hreadyout && hresp)) begin
            $display("FAIL ERROR shape: second cycle ready %0d resp %0d", hreadyout, hresp);
            errors = errors + 1;
        end
        if (hreadyout && hresp && !(!last_ready && last_resp)) begin
            $display("FAIL ERROR shape: hresp with hreadyout and no first cycle");
            errors = errors + 1;
        end
        if (!hreadyout && !in_data) begin
            $display("FAIL hreadyout low outside a data phase");
            errors = errors + 1;
        end
    end
    last_ready = hreadyout;
    last_resp = hresp;
end

// data-phase tracking for the assertion above
always @(posedge hclk) begin
    if (!hrst_n) in_data <= 0;
    else if (hready) in_data <= hsel && htrans[1];
end

reg resp;
integer waits;
reg [31:0] data;
integer k;
integer starts_before;

initial begin
    hwdata = 0;
    repeat (10) @(posedge hclk);
    #1;
    hrst_n = 1;
    dp_reset_h_n = 1;
    repeat (6) @(posedge hclk);

    // zero-wait OKAY after IDLE, reset values
    rd(12'h010, data, resp, waits);
    check(resp == 0 && waits == 0 && data == 64, "SETTLE_A reset read zero-wait");
    rd(12'h01C, data, resp, waits);
    check(resp == 0 && waits == 0 && data == 6144, "GUARD_B reset read");
    rd(12'h028, data, resp, waits);
    check(data == 5, "COEF_VALID read");

    // size, alignment, unmapped, read-only
    clear_list; add(1, 0, 12'h004, 0); l_size[0] = 3'd1; add(0, 0, 0, 0); run_list;
    expect_response(0, 1, 1, "halfword read is ERROR");
    rd(12'h006, data, resp, waits);
    check(resp == 1 && waits == 1, "unaligned read is ERROR");
    rd(12'h100, data, resp, waits);
    check(resp == 1, "unmapped read is ERROR");
    wr(12'h028, 32'h1, resp, waits);
    check(resp == 1, "COEF_VALID write is ERROR");
    wr(12'h800, 32'h1, resp, waits);
    check(resp == 1, "RESULT write is ERROR");

    // START refusals
    wr(12'h00C, 32'h1, resp, waits);
    check(resp == 0 && waits == 0, "CHAIN_MASK write zero-wait");
    for (k = 0; k < 4; k = k + 1) begin
        wr(12'h008, (k == 0) ? 0 : (k == 1) ? 1 : (k == 2) ? 7 : 65, resp, waits);
        starts_before = starts_seen;
        wr(12'h000, 32'h1, resp, waits);
        rd(12'h004, data, resp, waits);
        check(data[0] == 0 && data[2] == 1, "START refused for tone count 0, 1, 7, 65");
        wr(12'h004, 32'h4, resp, waits);
    end
    wr(12'h008, 8, resp, waits);
    wr(12'h00C, 0, resp, waits);
    wr(12'h000, 32'h1, resp, waits);
    rd(12'h004, data, resp, waits);
    check(data[0] == 0 && data[2] == 1, "START refused for mask 0");
    wr(12'h004, 32'h4, resp, waits);
    repeat (10) @(posedge hclk);
    check(starts_seen == 0, "no start toggle for refused STARTs");

    // accepted START, back-to-back STATUS read and config write
    wr(12'h00C, 32'h3, resp, waits);
    clear_list;
    add(1, 1, 12'h000, 32'h9);
    add(1, 1, 12'h010, 32'd99);
    add(1, 0, 12'h004, 0);
    add(1, 0, 12'h010, 0);
    add(0, 0, 0, 0);
    run_list;
    expect_response(0, 0, 0, "START write zero-wait");
    expect_response(1, 1, 2, "config write right after START: wait then ERROR");
    expect_response(2, 0, 1, "STATUS read after an ERROR write: one wait state");
    expect_data(2, 32'h3, 32'h1, "STATUS shows BUSY, not DONE");
    expect_response(3, 0, 0, "read after a read: zero wait");
    expect_data(3, 32'hFFFF, 32'd64, "SETTLE_A unchanged");
    repeat (8) @(posedge hclk);
    check(starts_seen == 1, "one start toggle reached clk_dp");
    check(cfg_tone_count == 8 && cfg_chain_mask == 3, "configuration outputs");

    // START while busy
    wr(12'h000, 32'h9, resp, waits);
    rd(12'h004, data, resp, waits);
    check(resp == 0 && data[0] == 1 && data[2] == 1, "START while busy sets START_ERR, BUSY stays");
    repeat (8) @(posedge hclk);
    check(starts_seen == 1, "no start toggle while busy");
    wr(12'h004, 32'h4, resp, waits);

    // TONE write refused while busy, reads allowed
    wr(12'h404, 32'h0000400, resp, waits);
    check(resp == 1, "TONE write while busy is ERROR");
    rd(12'h810, data, resp, waits);
    check(resp == 0 && data == {20'hABCDE, 12'h810}, "RESULT read through the bridge while busy");
    rd(12'h030, data, resp, waits);
    check(resp == 0 && waits > 2 && data == {20'hABCDE, 12'h030}, "PERF0 read through the bridge");

    // done event, irq
    dp_done(0, 4'b0010);
    repeat (8) @(posedge hclk);
    rd(12'h004, data, resp, waits);
    check(data[0] == 0 && data[1] == 1 && data[3] == 1 && data[11:8] == 4'b0010, "done event: BUSY 0, DONE 1, FIT_FAIL");
    check(irq == 1, "irq set with IRQ_EN and DONE");
    wr(12'h004, 32'h2, resp, waits);
    repeat (2) @(posedge hclk);
    check(irq == 0, "irq falls with DONE cleared");

    // TONE write rule
    wr(12'h408, 32'h0000000, resp, waits);
    check(resp == 1, "TONE F = 0 is ERROR");
    wr(12'h408, 32'h0080000, resp, waits);
    check(resp == 1, "TONE F = -2^19 is ERROR");
    wr(12'h408, 32'h0000401, resp, waits);
    check(resp == 1, "TONE F not a multiple of 1024 is ERROR");
    check(bridge_writes == 0, "refused TONE writes send nothing");
    wr(12'h408, 32'h5AFFC00, resp, waits);
    check(resp == 0 && waits > 2, "TONE write through the bridge");
    rd(12'h408, data, resp, waits);
    check(resp == 0 && data == 32'h5AFFC00, "TONE read back");

    // ABORT
    clear_list;
    add(1, 1, 12'h000, 32'h9);
    add(1, 0, 12'h004, 0);
    add(0, 0, 0, 0);
    run_list;
    expect_response(1, 0, 1, "STATUS read right after START: one wait state");
    expect_data(1, 32'h3, 32'h1, "STATUS right after START shows BUSY and DONE cleared");
    wr(12'h000, 32'h2, resp, waits);
    repeat (12) @(posedge hclk);
    rd(12'h004, data, resp, waits);
    check(data[0] == 0 && data[7] == 1 && data[1] == 0, "ABORT ends the run with ABORTED");

    // bridge time-out and outstanding request
    bridge_mute = 1;
    rd(12'h400, data, resp, waits);
    check(resp == 1 && waits == 41, "bridge time-out: 40 waits then ERROR");
    rd(12'h400, data, resp, waits);
    check(resp == 1 && waits == 1, "outstanding request: ERROR at once");
    bridge_mute = 0;
    repeat (10) @(posedge hclk);
    rd(12'h400, data, resp, waits);
    check(resp == 0, "late acknowledge absorbed, bridge usable again");

    // datapath reset: table ERROR at once, START refused, BUSY cleared with ABORTED
    wr(12'h004, 32'h86, resp, waits);
    wr(12'h000, 32'h1, resp, waits);
    #1;
    dp_reset_h_n = 0;
    repeat (3) @(posedge hclk);
    rd(12'h004, data, resp, waits);
    check(data[0] == 0 && data[7] == 1 && data[5] == 1, "datapath reset: BUSY 0, ABORTED, DP_RESET");
    rd(12'h400, data, resp, waits);
    check(resp == 1 && waits == 1, "table read in datapath reset: ERROR at once");
    wr(12'h000, 32'h1, resp, waits);
    rd(12'h004, data, resp, waits);
    check(data[0] == 0 && data[2] == 1, "START refused in datapath reset");
    dp_reset_h_n = 1;
    repeat (6) @(posedge hclk);
    rd(12'h400, data, resp, waits);
    check(resp == 0, "bridge open after datapath reset");

    // clock not running
    dp_clk_run = 0;
    rd(12'h404, data, resp, waits);
    check(resp == 1 && waits == 1, "table read with clk_dp stopped: ERROR at once");
    dp_clk_run = 1;

    // rate request and clear_valid
    wr(12'h000, 32'h4, resp, waits);
    repeat (8) @(posedge hclk);
    rd(12'h004, data, resp, waits);
    check(data[6] == 1, "RATE_APPLIED follows");

    // hresetn alone keeps the requested rate equal to the applied one
    #1;
    hrst_n = 0;
    repeat (8) @(posedge hclk);
    #1;
    hrst_n = 1;
    rd(12'h000, data, resp, waits);
    check(resp == 0 && waits == 0 && data[2] == 1, "first access after hresetn: CTRL.RATE kept at the applied rate");
    wr(12'h000, 32'h0, resp, waits);

    repeat (10) @(posedge hclk);
    if (errors == 0) $display("PASS tb_ahb");
    else $display("FAIL tb_ahb: %0d errors", errors);
    $finish;
end

endmodule
