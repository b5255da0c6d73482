`timescale 1ps/1ps
// Unit bench of iqc_correlator
// Run from the repository root, with -GLANES=1 or 2: python3 tb/unit/dsp_vectors.py build/dsp && verilator --binary --timing -Wno-fatal -GLANES=1 -f tb/unit/correlator.f --top-module tb_correlator --Mdir build/tb_correlator && (cd build/dsp && ../tb_correlator/Vtb_correlator)
module tb_correlator;
    parameter integer LANES = 1;
    localparam integer CASES = 13;
    localparam integer ABORTED = 4;
    reg clk = 0;
    reg rst_n = 0;
    reg run_abort = 0;
    reg corr_req_valid = 0;
    wire corr_req_ready;
    reg corr_req_set = 0;
    reg [1:0] corr_req_slot = 0;
    reg [9:0] corr_req_v_start = 0;
    reg [19:0] corr_req_freq = 0;
    wire rd_valid;
    wire rd_set;
    wire [1:0] rd_slot;
    wire [8:0] rd_word;
    reg [63:0] rd_data = 0;
    reg rd_data_valid = 0;
    wire corr_valid;
    wire [1:0] corr_slot;
    wire [43:0] corr_t_re, corr_t_im, corr_i_re, corr_i_im;
    wire slot_read_done;
    wire slot_read_set;
    wire [1:0] slot_read_slot;
    wire [15:0] slot_span;

    reg [39:0] cases [0:CASES-1];
    reg [43:0] sums [0:4*CASES-1];
    reg [63:0] words [0:512*CASES-1];

    integer cycle = 0;
    integer errors = 0;
    integer offered = 0;
    integer reading = -1;
    integer expect_word = 0;
    integer results = 0;
    integer dones = 0;
    integer accept_cycle = 0;
    integer first_read = 0;
    integer last_read = 0;
    integer latency = 0;
    integer gap;
    reg pending_valid = 0;
    reg [8:0] pending_word = 0;
    integer pending_case = 0;

    iqc_correlator #(.LANES(LANES)) dut (
        .clk(clk), .rst_n(rst_n), .run_abort(run_abort),
        .corr_req_valid(corr_req_valid), .corr_req_ready(corr_req_ready), .corr_req_set(corr_req_set),
        .corr_req_slot(corr_req_slot), .corr_req_v_start(corr_req_v_start), .corr_req_freq(corr_req_freq),
        .rd_valid(rd_valid), .rd_set(rd_set), .rd_slot(rd_slot), .rd_word(rd_word),
        .rd_data(rd_data), .rd_data_valid(rd_data_valid),
        .corr_valid(corr_valid), .corr_slot(corr_slot), .corr_t_re(corr_t_re), .corr_t_im(corr_t_im),
        .corr_i_re(corr_i_re), .corr_i_im(corr_i_im),
        .slot_read_done(slot_read_done), .slot_read_set(slot_read_set), .slot_read_slot(slot_read_slot),
        .slot_span(slot_span));

    always #452 clk = ~clk;

    initial begin
        $readmemh("slot_cases.hex", cases);
        $readmemh("slot_sums.hex", sums);
        $readmemh("slot_words.hex", words);
    end

    // Capture read channel: data two edges after the request edge, 0 after no read
    always @(posedge clk) begin
        cycle <= cycle + 1;
        pending_valid <= rd_valid;
        pending_word <= rd_word;
        pending_case <= reading;
        rd_data_valid <= pending_valid;
        rd_data <= pending_valid ? words[512 * pending_case + pending_word] : 64'd0;
        if (rd_valid) begin
            if (reading < 0 || rd_set !== cases[reading][36] || rd_slot !== cases[reading][33:32] || rd_word !== expect_word[8:0]) begin
                errors <= errors + 1;
                $display("bad read at %0d: case %0d set %0d slot %0d word %0d, expected word %0d", cycle, reading, rd_set, rd_slot, rd_word, expect_word);
            end
            expect_word <= expect_word + 1;
            if (expect_word == 0) first_read <= cycle;
            last_read <= cycle;
        end
        if (corr_req_valid && corr_req_ready) begin
            reading <= offered;
            expect_word <= 0;
            accept_cycle <= cycle;
        end
        if (corr_valid) begin
            if (reading == ABORTED || corr_slot !== cases[reading][33:32] || corr_t_re !== sums[4 * reading] || corr_t_im !== sums[4 * reading + 1] ||
                corr_i_re !== sums[4 * reading + 2] || corr_i_im !== sums[4 * reading + 3]) begin
                errors <= errors + 1;
                $display("case %0d sums %h %h %h %h expected %h %h %h %h", reading, corr_t_re, corr_t_im, corr_i_re, corr_i_im,
                         sums[4 * reading], sums[4 * reading + 1], sums[4 * reading + 2], sums[4 * reading + 3]);
            end
            latency <= cycle - accept_cycle;
            results <= results + 1;
        end
        if (slot_read_done) begin
            if (reading == ABORTED || slot_read_set !== cases[reading][36] || slot_read_slot !== cases[reading][33:32] ||
                slot_span != 1024 / LANES || last_read - first_read + 3 - LANES != 1024 / LANES) begin
                errors <= errors + 1;
                $display("case %0d read done set %0d slot %0d span %0d (bench %0d)", reading, slot_read_set, slot_read_slot, slot_span,
                         last_read - first_read + 3 - LANES);
            end
            dones <= dones + 1;
        end
    end

    initial begin
        repeat (3) @(negedge clk);
        // a descriptor offered during reset is not taken
        corr_req_valid <= 1;
        repeat (2) @(negedge clk);
        if (reading != -1) begin errors = errors + 1; $display("descriptor taken in reset"); end
        corr_req_valid <= 0;
        rst_n <= 1;
        for (offered = 0; offered < CASES; offered = offered + 1) begin
            gap = (offered % 3 == 0) ? 0 : $urandom % 40;
            repeat (gap) @(negedge clk);
            corr_req_valid <= 1;
            corr_req_set <= cases[offered][36];
            corr_req_slot <= cases[offered][33:32];
            corr_req_v_start <= cases[offered][29:20];
            corr_req_freq <= cases[offered][19:0];
            @(posedge clk);
            while (!corr_req_ready) @(posedge clk);
            @(negedge clk);
            corr_req_valid <= 0;
            corr_req_set <= $urandom;
            corr_req_slot <= $urandom;
            corr_req_v_start <= $urandom;
            corr_req_freq <= $urandom;
            if (offered == ABORTED) begin
                repeat (300) @(negedge clk);
                run_abort <= 1;
                @(negedge clk);
                run_abort <= 0;
            end
        end
        repeat (1200) @(negedge clk);
        $display("correlator LANES=%0d: %0d slots, %0d sums, %0d read releases, %0d errors, last accept-to-sums %0d cycles",
                 LANES, CASES, results, dones, errors, latency);
        if (errors != 0 || results != CASES - 1 || dones != CASES - 1) $fatal(1, "FAIL");
        $display("BENCH PASS");
        $finish;
    end
endmodule
