`timescale 1ps/1fs
// Unit bench of iqc_clocks
// Run from the repository root: verilator --binary --timing -Wno-fatal -f tb/unit/clocks.f --top-module tb_clocks --Mdir build/tb_clocks && build/tb_clocks/Vtb_clocks
module tb_clocks;

// clk_a period and clk_dp pulse limit: the release's, or a grade's from +clk_a_period_ps and
// +pulse_limit_ps
real period_a = 904.2;
real pulse_limit = 452.0;
real half_a;
real half_b = 678.15;
real half_h = 1250.0;
real half_s = 5000.0;

reg clk_a = 0, clk_b = 0, hclk = 0, scan_clk = 0;
reg hold_a = 0, hold_b = 0;
reg test_mode = 0, dp_rst_n = 0, hresetn = 0;
reg rate = 0;
reg rate_req = 0;
wire clk_dp, hclk_int, rst_dp_n, rst_h_dp_n, rst_dp_h_n, rst_h_n, dp_clk_run;
integer errors = 0;
integer seed;

iqc_clocks dut (.clk_a(clk_a), .clk_b(clk_b), .hclk(hclk), .scan_clk(scan_clk),
    .test_mode(test_mode), .dp_rst_n(dp_rst_n), .hresetn(hresetn), .rate_applied(rate),
    .clk_dp(clk_dp), .hclk_int(hclk_int), .rst_dp_n(rst_dp_n), .rst_h_dp_n(rst_h_dp_n),
    .rst_dp_h_n(rst_dp_h_n), .rst_h_n(rst_h_n), .dp_clk_run(dp_clk_run));

// source clocks, random phase, each can be held
initial begin
    void'($value$plusargs("clk_a_period_ps=%f", period_a));
    void'($value$plusargs("pulse_limit_ps=%f", pulse_limit));
    half_a = period_a / 2.0;
    #($urandom % 900);
    forever begin
        #(half_a);
        if (!hold_a) clk_a = ~clk_a;
    end
end
initial begin
    #($urandom % 1300);
    forever begin
        #(half_b);
        if (!hold_b) clk_b = ~clk_b;
    end
end
initial begin
    #($urandom % 2500);
    forever #(half_h) hclk = ~hclk;
end
initial forever #(half_s) scan_clk = ~scan_clk;

// applied rate, cleared only when both resets are low
always @(posedge clk_dp) begin
    if (!rst_dp_n && !rst_h_dp_n) rate <= 1'b0;
    else rate <= rate_req;
end

// pulse-width monitor
realtime last_edge = 0;
reg known = 0;
reg monitor_on = 0;
integer pulses = 0;
realtime min_high = 1e9, min_low = 1e9;
always @(clk_dp) begin
    if ($isunknown(clk_dp)) begin
        if (monitor_on) begin
            $display("ERROR clk_dp unknown at %t", $realtime);
            errors = errors + 1;
        end
    end else begin
        if (known && monitor_on) begin
            if (clk_dp == 1'b0 && ($realtime - last_edge) < min_high) min_high = $realtime - last_edge;
            if (clk_dp == 1'b1 && ($realtime - last_edge) < min_low) min_low = $realtime - last_edge;
            if (whole_fs($realtime - last_edge) < pulse_limit) begin
                $display("ERROR clk_dp phase %0.1f ps ending at %t", $realtime - last_edge, $realtime);
                errors = errors + 1;
            end
        end
        if (clk_dp == 1'b1) pulses = pulses + 1;
        known = 1;
        last_edge = $realtime;
    end
end

// A phase is rounded to whole fs, the bench's precision, before it meets the limit, which a
// grade's clk_a half period can equal exactly while a float difference of two times falls below it.
function automatic real whole_fs(input real width);
    return $floor(width * 1000.0 + 0.5) / 1000.0;
endfunction

// period of the last clk_dp cycle
realtime last_rise = 0;
realtime period = 0;
always @(posedge clk_dp) begin
    period = $realtime - last_rise;
    last_rise = $realtime;
end

task automatic expect_rate(input integer b, input string what);
    integer i;
    begin
        for (i = 0; i < 4; i = i + 1) @(posedge clk_dp);
        if (b && (period < 1356.0 || period > 1356.6)) begin
            $display("ERROR %s: clk_dp period %0.1f, expected clk_b", what, period);
            errors = errors + 1;
        end
        if (!b && (period < period_a - 0.2 || period > period_a + 0.2)) begin
            $display("ERROR %s: clk_dp period %0.1f, expected clk_a", what, period);
            errors = errors + 1;
        end
    end
endtask

task automatic settle_ns(input integer ns);
    #(ns * 1000);
endtask

task automatic switch_to(input integer b);
    begin
        @(posedge clk_dp);
        #($urandom % 800);
        rate_req = b[0];
        settle_ns(20);
        expect_rate(b, b ? "switch to B" : "switch to A");
    end
endtask

integer i, gap;
realtime t0;
initial begin
    // power-up with both resets
    settle_ns(40);
    if (rst_dp_n != 1'b0 || rst_h_dp_n != 1'b0 || rst_dp_h_n != 1'b0) begin
        $display("ERROR resets not asserted at power-up");
        errors = errors + 1;
    end
    expect_rate(0, "power-up");
    monitor_on = 1;
    #($urandom % 2000);
    hresetn = 1;
    #($urandom % 2000);
    dp_rst_n = 1;
    settle_ns(20);
    if (rst_dp_n != 1'b1 || rst_h_dp_n != 1'b1 || rst_dp_h_n != 1'b1) begin
        $display("ERROR resets not released");
        errors = errors + 1;
    end
    settle_ns(60);
    if (dp_clk_run != 1'b1) begin
        $display("ERROR dp_clk_run low with clk_dp running");
        errors = errors + 1;
    end

    // switches at random phases
    for (i = 0; i < 60; i = i + 1) begin
        switch_to(i % 2 == 0);
    end

    // select changes faster than a handshake
    for (i = 0; i < 40; i = i + 1) begin
        @(posedge clk_dp);
        rate_req = ~rate_req;
        gap = $urandom % 6;
        repeat (gap) @(posedge clk_dp);
    end
    rate_req = 1;
    settle_ns(20);
    expect_rate(1, "after rapid changes");

    // each reset alone
    dp_rst_n = 0;
    #(32000);
    if (rst_dp_n != 1'b0 || rst_dp_h_n != 1'b0) begin
        $display("ERROR dp_rst_n not seen");
        errors = errors + 1;
    end
    dp_rst_n = 1;
    expect_rate(1, "dp_rst_n alone");
    settle_ns(10);
    if (rst_dp_n != 1'b1 || rst_dp_h_n != 1'b1) begin
        $display("ERROR dp_rst_n release not seen");
        errors = errors + 1;
    end
    @(posedge hclk);
    hresetn = 0;
    repeat (8) @(posedge hclk);
    hresetn = 1;
    expect_rate(1, "hresetn alone");
    settle_ns(10);
    if (rst_h_dp_n != 1'b1) begin
        $display("ERROR hresetn release not seen");
        errors = errors + 1;
    end

    // both resets at minimum length, from B
    for (i = 0; i < 12; i = i + 1) begin
        rate_req = 1;
        settle_ns(20);
        expect_rate(1, "before both resets");
        #($urandom % 3000);
        dp_rst_n = 0;
        #($urandom % 5000);
        @(posedge hclk);
        hresetn = 0;
        rate_req = 0;
        repeat (8) @(posedge hclk);
        hresetn = 1;
        #(32000);
        dp_rst_n = 1;
        expect_rate(0, "both resets");
    end

    // switch to a held clock, then the clock resumes
    rate_req = 0;
    settle_ns(20);
    hold_b = 1;
    #(3000);
    rate_req = 1;
    settle_ns(80);
    t0 = last_edge;
    settle_ns(100);
    if (last_edge != t0) begin
        $display("ERROR clk_dp ran with clk_b held");
        errors = errors + 1;
    end
    if (dp_clk_run != 1'b0) begin
        $display("ERROR dp_clk_run high with clk_dp stopped");
        errors = errors + 1;
    end
    hold_b = 0;
    settle_ns(20);
    expect_rate(1, "held clock resumed");
    settle_ns(60);
    if (dp_clk_run != 1'b1) begin
        $display("ERROR dp_clk_run low after the clock resumed");
        errors = errors + 1;
    end

    // switch to a held clock, recovered by both resets
    rate_req = 0;
    settle_ns(20);
    expect_rate(0, "back to A");
    hold_b = 1;
    rate_req = 1;
    settle_ns(50);
    dp_rst_n = 0;
    @(posedge hclk);
    hresetn = 0;
    rate_req = 0;
    repeat (8) @(posedge hclk);
    hresetn = 1;
    #(32000);
    dp_rst_n = 1;
    expect_rate(0, "held clock, both resets");
    hold_b = 0;

    // switch back to a held clk_a
    rate_req = 1;
    settle_ns(20);
    expect_rate(1, "to B");
    hold_a = 1;
    rate_req = 0;
    settle_ns(100);
    t0 = last_edge;
    settle_ns(50);
    if (last_edge != t0) begin
        $display("ERROR clk_dp ran with clk_a held");
        errors = errors + 1;
    end
    hold_a = 0;
    settle_ns(20);
    expect_rate(0, "clk_a resumed");

    // test mode
    monitor_on = 0;
    test_mode = 1;
    settle_ns(20);
    known = 0;
    monitor_on = 1;
    settle_ns(40);
    expect_rate_scan();
    monitor_on = 0;
    test_mode = 0;
    settle_ns(40);
    known = 0;
    monitor_on = 1;
    expect_rate(0, "after test mode");

    $display("pulses %0d, shortest high %0.1f ps, shortest low %0.1f ps", pulses, min_high, min_low);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
end

task automatic expect_rate_scan;
    integer k;
    begin
        for (k = 0; k < 3; k = k + 1) @(posedge clk_dp);
        if (period < 9999.0 || period > 10001.0) begin
            $display("ERROR test mode: clk_dp period %0.1f", period);
            errors = errors + 1;
        end
    end
endtask

initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
end

endmodule
