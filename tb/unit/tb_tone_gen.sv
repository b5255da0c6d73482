`timescale 1ps/1ps
// Unit bench of iqc_tone_gen
// Run from the repository root: python3 tb/unit/dsp_vectors.py build/dsp && verilator --binary --timing -Wno-fatal -f tb/unit/tone_gen.f --top-module tb_tone_gen --Mdir build/tb_tone_gen && (cd build/dsp && ../tb_tone_gen/Vtb_tone_gen)
module tb_tone_gen;
    localparam integer CASES = 11;
    localparam integer TOTAL = 6650;
    reg clk = 0;
    reg rst_n = 0;
    reg tone_start = 0;
    reg [19:0] tone_freq = 0;
    reg [7:0] tone_amp = 0;
    reg tone_stop = 0;
    wire [31:0] tone_data;
    wire tone_valid;
    wire tone_running;
    reg [47:0] cases [0:CASES-1];
    reg [31:0] expected [0:TOTAL-1];
    integer cycle = 0;
    integer errors = 0;
    integer base = 0;
    integer seen = 0;
    integer first_seen = -1;
    integer last_seen = -1;
    integer last_running = -1;
    integer n, s, u, count, gap;

    iqc_tone_gen dut (.clk(clk), .rst_n(rst_n), .tone_start(tone_start), .tone_freq(tone_freq),
                      .tone_amp(tone_amp), .tone_stop(tone_stop), .tone_data(tone_data),
                      .tone_valid(tone_valid), .tone_running(tone_running));
    always #452 clk = ~clk;

    always @(posedge clk) cycle <= cycle + 1;

    // Outputs are checked at the falling edge, so cycle is the edge that loaded them
    always @(negedge clk) begin
        if (tone_valid) begin
            if (first_seen < 0) first_seen <= cycle;
            last_seen <= cycle;
            if (tone_data !== expected[base + seen]) begin
                errors <= errors + 1;
                $display("MISMATCH case base %0d sample %0d got %h expected %h", base, seen, tone_data, expected[base + seen]);
            end
            seen <= seen + 1;
        end else if (tone_data !== 32'd0 && rst_n) begin
            errors <= errors + 1;
            $display("tone_data %h while not valid at %0d", tone_data, cycle);
        end
        if (tone_running) last_running <= cycle;
    end

    initial begin
        $readmemh("tone_cases.hex", cases);
        $readmemh("tone_expect.hex", expected);
        repeat (4) @(negedge clk);
        // the first tone starts in the first cycle after reset
        rst_n <= 1;
        for (n = 0; n < CASES; n = n + 1) begin
            gap = (n == 0) ? 0 : 2 + ($urandom % 17);
            repeat (gap) @(negedge clk);
            count = cases[n][19:0];
            s = cycle;
            tone_start <= 1;
            tone_freq <= cases[n][47:28];
            tone_amp <= cases[n][27:20];
            first_seen = -1;
            seen = 0;
            @(negedge clk);
            tone_start <= 0;
            // a second start during the tone is ignored
            if (n == 3) begin
                repeat (40) @(negedge clk);
                tone_start <= 1;
                @(negedge clk);
                tone_start <= 0;
            end
            u = s + count + 1;
            while (cycle < u) @(negedge clk);
            tone_stop <= 1;
            @(negedge clk);
            tone_stop <= 0;
            while (tone_running) @(negedge clk);
            repeat (2) @(negedge clk);
            if (first_seen != s + 12 || last_seen != u + 10 || seen != count || last_running != u + 10) begin
                errors = errors + 1;
                $display("case %0d: s %0d u %0d first %0d last %0d seen %0d of %0d running until %0d", n, s, u, first_seen, last_seen, seen, count, last_running);
            end
            base = base + count;
        end
        // stop while idle does nothing
        first_seen = -1;
        tone_stop <= 1;
        @(negedge clk);
        tone_stop <= 0;
        repeat (3) @(negedge clk);
        if (tone_running || first_seen != -1) begin errors = errors + 1; $display("running after idle stop"); end
        // stop in the cycle after start: no sample at all
        s = cycle;
        tone_start <= 1;
        @(negedge clk);
        tone_start <= 0;
        tone_stop <= 1;
        first_seen = -1;
        @(negedge clk);
        tone_stop <= 0;
        repeat (20) @(negedge clk);
        if (first_seen != -1 || tone_running) begin errors = errors + 1; $display("stop at start leaked a sample"); end
        $display("tone: %0d cases, %0d samples, %0d errors", CASES, base, errors);
        if (errors != 0) $fatal(1, "FAIL");
        $display("BENCH PASS");
        $finish;
    end
endmodule
