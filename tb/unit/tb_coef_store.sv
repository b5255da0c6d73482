`timescale 1ps/1fs
// Unit bench of iqc_coef_store
// Run from the repository root: verilator --binary --timing -Wno-fatal -f tb/unit/coef_store.f --top-module tb_coef_store --Mdir build/tb_coef_store && build/tb_coef_store/Vtb_coef_store
module tb_coef_store;

// clk_dp at rate A: the release's clk_a, or a grade's from +clk_a_period_ps
real period_a = 904.2;
real half_dp;
reg clk = 0, hclk = 0;
initial begin
    void'($value$plusargs("clk_a_period_ps=%f", period_a));
    half_dp = period_a / 2.0;
    #($urandom % 1000);
    forever #(half_dp) clk = ~clk;
end
initial begin
    #($urandom % 2500);
    forever #1250 hclk = ~hclk;
end

reg dp_rst_n = 0, hresetn = 0;
wire rst_dp_n, rst_h_dp_n, rst_dp_h_n;
iqc_reset_sync u_r1 (.clk(clk), .reset_n_in(dp_rst_n), .reset_n_out(rst_dp_n));
iqc_reset_sync u_r2 (.clk(clk), .reset_n_in(hresetn), .reset_n_out(rst_h_dp_n));
iqc_reset_sync u_r3 (.clk(hclk), .reset_n_in(dp_rst_n), .reset_n_out(rst_dp_h_n));
wire rst_n = rst_dp_n & rst_h_dp_n;

reg [3:0] lock_req = 0;
wire [3:0] lock_grant;
reg coef_we = 0;
reg [4:0] coef_waddr = 0;
reg [45:0] coef_wdata_tx = 0, coef_wdata_rx = 0;
reg update_done_toggle = 0;
// The request and the toggle resolve in separate synchronizers. A random delay of up to
// one hclk period on the toggle stands in for one of them resolving a cycle later.
reg toggle_late = 0;
always @(update_done_toggle) begin
    toggle_late <= #(($urandom % 2) ? ($urandom % 2400) : 0) update_done_toggle;
end
reg [1:0] update_chain = 0;
reg clear_valid = 0;
wire [3:0] coef_valid;
reg coef_rd_en = 0;
reg [4:0] coef_rd_addr = 0;
wire [45:0] coef_rd_tx, coef_rd_rx;
wire coef_rd_valid;
wire [3:0] coef_ready;

iqc_coef_store dut (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lock_req(lock_req), .lock_grant(lock_grant),
    .coef_we(coef_we), .coef_waddr(coef_waddr), .coef_wdata_tx(coef_wdata_tx), .coef_wdata_rx(coef_wdata_rx),
    .update_done_toggle(toggle_late), .update_chain(update_chain), .hclk(hclk), .hrst_n(hresetn),
    .dp_reset_h_n(rst_dp_h_n), .clear_valid(clear_valid), .coef_valid(coef_valid), .coef_rd_en(coef_rd_en),
    .coef_rd_addr(coef_rd_addr), .coef_rd_tx(coef_rd_tx), .coef_rd_rx(coef_rd_rx), .coef_rd_valid(coef_rd_valid),
    .coef_ready(coef_ready));

integer errors = 0;

function automatic [45:0] tap_word(input integer generation, input integer chain, input integer tap);
    tap_word = {generation[15:0], chain[1:0], tap[2:0], 25'h1a5a5a5 ^ {generation[12:0], chain[1:0], tap[2:0], 7'h33}};
endfunction

// fit model on clk_dp
integer generation [0:3];
integer committed [0:3];
integer fit_state = 0;
integer fit_chain = 0;
integer fit_tap = 0;
integer fit_delay = 0;
integer fit_writes = 0;
reg fit_go = 0;
reg fit_withdraw = 0;
integer withdraw_wait = 0;
realtime toggle_time = 0;
integer next_gen = 1;
always @(posedge clk) begin
    if (!rst_n) begin
        lock_req <= 4'd0;
        coef_we <= 1'b0;
        update_done_toggle <= 1'b0;
        fit_state = 0;
    end else begin
        coef_we <= 1'b0;
        case (fit_state)
            0: if (fit_go) begin
                fit_go = 0;
                lock_req[fit_chain] <= 1'b1;
                generation[fit_chain] = next_gen;
                next_gen = next_gen + 1;
                fit_writes = 0;
                fit_state = 1;
            end
            1: if (fit_withdraw && withdraw_wait > 0) begin
                withdraw_wait = withdraw_wait - 1;
            end else if (fit_withdraw) begin
                fit_withdraw = 0;
                lock_req[fit_chain] <= 1'b0;
                fit_state = 3;
            end else if (lock_grant[fit_chain]) begin
                fit_tap = 0;
                fit_state = 2;
            end
            2: if (($urandom % 4) != 0) begin
                coef_we <= 1'b1;
                coef_waddr <= {fit_chain[1:0], fit_tap[2:0]};
                coef_wdata_tx <= tap_word(generation[fit_chain], fit_chain, fit_tap);
                coef_wdata_rx <= ~tap_word(generation[fit_chain], fit_chain, fit_tap);
                fit_writes = fit_writes + 1;
                fit_tap = fit_tap + 1;
                if (fit_tap == 8) fit_state = 4;
            end
            4: begin
                // completion and request drop at one edge
                update_chain <= fit_chain[1:0];
                update_done_toggle <= ~update_done_toggle;
                lock_req[fit_chain] <= 1'b0;
                committed[fit_chain] = generation[fit_chain];
                toggle_time = $realtime;
                fit_state = 3;
            end
            3: if (!lock_grant[fit_chain]) fit_state = 0;
        endcase
    end
end

// corrector on hclk: bursts of 8 taps, 10 cycles apart
integer burst_chain = 0;
integer reading_chain = 0;
integer slot = 0;
integer burst_start_count = 0;
integer req_chain [0:7];
integer req_tap [0:7];
integer req_on [0:7];
integer pipe = 0;
integer burst_gen = -1;
integer burst_valid_words = 0;
integer bursts_whole = 0, bursts_broken = 0, words_valid = 0;
reg reader_on = 0;
always @(posedge hclk) begin
    // responses, four edges after the request is driven
    if (hresetn && req_on[pipe % 8] == 1 && req_tap[pipe % 8] == 0) begin
        burst_gen = -1;
        burst_valid_words = 0;
    end
    if (hresetn && req_on[pipe % 8] >= 0) begin
        if (coef_rd_valid) begin
            if ($isunknown(coef_rd_tx) || $isunknown(coef_rd_rx) || coef_rd_rx !== ~coef_rd_tx) begin
                $display("ERROR unknown or torn word at %t", $realtime);
                errors = errors + 1;
            end else if (req_on[pipe % 8] == 0) begin
                $display("ERROR valid word without a request");
                errors = errors + 1;
            end else if (coef_rd_tx[29:25] != {req_chain[pipe % 8][1:0], req_tap[pipe % 8][2:0]}) begin
                $display("ERROR word of the wrong address");
                errors = errors + 1;
            end else if (coef_rd_tx != tap_word(coef_rd_tx[45:30], req_chain[pipe % 8], req_tap[pipe % 8])) begin
                $display("ERROR corrupted word");
                errors = errors + 1;
            end else begin
                if (coef_rd_tx[45:30] > committed[req_chain[pipe % 8]]) begin
                    $display("ERROR word of generation %0d before its completion at %t", coef_rd_tx[45:30], $realtime);
                    errors = errors + 1;
                end
                if (burst_gen >= 0 && burst_gen != coef_rd_tx[45:30]) begin
                    $display("ERROR burst mixes generations %0d and %0d at %t", burst_gen, coef_rd_tx[45:30], $realtime);
                    errors = errors + 1;
                end
                burst_gen = coef_rd_tx[45:30];
                burst_valid_words = burst_valid_words + 1;
                words_valid = words_valid + 1;
            end
        end else if (coef_rd_tx != 46'd0 || coef_rd_rx != 46'd0) begin
            $display("ERROR data without coef_rd_valid");
            errors = errors + 1;
        end
        if (req_on[pipe % 8] == 1 && req_tap[pipe % 8] == 7) begin
            if (burst_valid_words == 8) bursts_whole = bursts_whole + 1;
            else if (burst_valid_words != 0) bursts_broken = bursts_broken + 1;
        end
    end
    // next request
    if (reader_on && slot < 8) begin
        if (slot == 0) begin
            burst_start_count = burst_start_count + 1;
            reading_chain = burst_chain;
        end
        coef_rd_en <= 1'b1;
        coef_rd_addr <= {reading_chain[1:0], slot[2:0]};
        req_on[(pipe + 4) % 8] = 1;
        req_chain[(pipe + 4) % 8] = reading_chain;
        req_tap[(pipe + 4) % 8] = slot;
    end else begin
        coef_rd_en <= 1'b0;
        coef_rd_addr <= $urandom;
        req_on[(pipe + 4) % 8] = 0;
    end
    slot = (slot + 1) % 10;
    pipe = pipe + 1;
end

task automatic update(input integer chain, input integer offset);
    integer start;
    begin
        // step the request against the burst pattern
        start = burst_start_count;
        while (burst_start_count == start) @(posedge hclk);
        repeat (offset) @(posedge hclk);
        @(posedge clk);
        fit_chain = chain;
        fit_go = 1;
        wait (fit_state != 0);
        wait (fit_state == 0);
    end
endtask

task automatic check_ready(input integer chain, input integer expect_ready, input string what);
    begin
        repeat (8) @(posedge hclk);
        #1;
        if (coef_ready[chain] != expect_ready[0] || coef_valid[chain] != expect_ready[0]) begin
            $display("ERROR %s: chain %0d ready %0d valid %0d", what, chain, coef_ready[chain], coef_valid[chain]);
            errors = errors + 1;
        end
    end
endtask

// longest coef_ready low time, hclk cycles
integer low_run = 0, low_worst = 0;
always @(posedge hclk) begin
    if (hresetn && rst_dp_h_n && coef_valid[0] !== 1'bx && fit_chain == 1) begin
        if (!coef_ready[1]) low_run = low_run + 1;
        else begin
            if (low_run > low_worst) low_worst = low_run;
            low_run = 0;
        end
    end
end

integer i, c, k, rate;
initial begin
    for (i = 0; i < 8; i = i + 1) begin
        req_on[i] = -1;
    end
    for (i = 0; i < 4; i = i + 1) begin
        generation[i] = 0;
        committed[i] = 0;
    end
    #(40000);
    hresetn = 1;
    dp_rst_n = 1;
    #(20000);
    reader_on = 1;

    for (rate = 0; rate < 2; rate = rate + 1) begin
        // every chain, then chain 1 stepped over the bursts
        for (c = 0; c < 4; c = c + 1) begin
            burst_chain = c;
            update(c, 0);
            check_ready(c, 1, "after first update");
        end
        burst_chain = 1;
        for (k = 0; k < 17; k = k + 1) begin
            update(1, k);
            check_ready(1, 1, "stepped update");
        end
        half_dp = 678.15;
    end
    $display("bursts whole %0d, broken %0d, valid words %0d, longest coef_ready low %0d cycles", bursts_whole, bursts_broken, words_valid, low_worst);

    // datapath reset after each number of writes
    for (k = 0; k <= 8; k = k + 1) begin
        burst_chain = 2;
        update(2, 0);
        check_ready(2, 1, "before reset");
        @(posedge clk);
        fit_chain = 2;
        fit_go = 1;
        wait ((fit_state == 2 && fit_writes == k) || (k == 8 && fit_state == 4));
        #($urandom % 1000);
        dp_rst_n = 0;
        #(32000);
        dp_rst_n = 1;
        check_ready(2, 0, "datapath reset during update");
        check_ready(0, 1, "other chain after datapath reset");
        check_ready(3, 1, "other chain after datapath reset");
    end

    // fabric reset during an update
    burst_chain = 3;
    @(posedge clk);
    fit_chain = 3;
    fit_go = 1;
    wait (fit_state == 2);
    @(posedge hclk);
    hresetn = 0;
    repeat (8) @(posedge hclk);
    hresetn = 1;
    for (c = 0; c < 4; c = c + 1) check_ready(c, 0, "after fabric reset");
    update(3, 3);
    check_ready(3, 1, "update after fabric reset");

    // rate change
    update(0, 1);
    @(posedge hclk);
    clear_valid <= 1'b1;
    @(posedge hclk);
    clear_valid <= 1'b0;
    check_ready(0, 0, "after clear_valid");
    check_ready(3, 0, "after clear_valid");

    // request withdrawn before the grant
    update(0, 0);
    @(posedge clk);
    fit_chain = 0;
    fit_withdraw = 1;
    withdraw_wait = 5;
    fit_go = 1;
    wait (fit_state == 0);
    check_ready(0, 0, "after withdrawn request");
    update(0, 2);
    check_ready(0, 1, "update after withdrawal");

    $display("bursts whole %0d, broken %0d, valid words %0d", bursts_whole, bursts_broken, words_valid);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
end

initial begin
    #(400_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
end

endmodule
