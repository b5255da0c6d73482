`timescale 1ps/1ps
// Unit bench of iqc_capture
// Run from the repository root: verilator --binary --timing -Wno-fatal -f tb/unit/capture.f --top-module tb_capture --Mdir build/tb_capture && build/tb_capture/Vtb_capture
module tb_capture;

reg clk = 0;
always #452 clk = ~clk;
integer cyc = 0;
always @(posedge clk) cyc <= cyc + 1;

reg rst_n = 0;
reg [31:0] lb_data = 0;
reg lb_valid = 0;
reg tone_start = 0;
reg [19:0] tone_freq = 0;
reg run_abort = 0;
reg capture_go = 0;
reg capture_set = 0;
reg [1:0] capture_slot = 0;
reg [15:0] capture_settle = 0;
wire capture_busy, capture_done, capture_done_set;
wire [1:0] capture_done_slot;
wire corr_req_valid, corr_req_set;
reg corr_req_ready = 0;
wire [1:0] corr_req_slot;
wire [9:0] corr_req_v_start;
wire [19:0] corr_req_freq;
reg rd_valid = 0, rd_set = 0;
reg [1:0] rd_slot = 0;
reg [8:0] rd_word = 0;
wire [63:0] rd_data;
wire rd_data_valid;

iqc_capture dut (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .lb_data(lb_data), .lb_valid(lb_valid),
    .tone_start(tone_start), .tone_freq(tone_freq), .run_abort(run_abort), .capture_go(capture_go),
    .capture_set(capture_set), .capture_slot(capture_slot), .capture_settle(capture_settle),
    .capture_busy(capture_busy), .capture_done(capture_done), .capture_done_set(capture_done_set),
    .capture_done_slot(capture_done_slot), .corr_req_valid(corr_req_valid), .corr_req_ready(corr_req_ready),
    .corr_req_set(corr_req_set), .corr_req_slot(corr_req_slot), .corr_req_v_start(corr_req_v_start),
    .corr_req_freq(corr_req_freq), .rd_valid(rd_valid), .rd_set(rd_set), .rd_slot(rd_slot),
    .rd_word(rd_word), .rd_data(rd_data), .rd_data_valid(rd_data_valid));

integer errors = 0;

// value of sample v of tone t
integer tone_id = 0;
function automatic [31:0] sample_value(input integer tone, input integer v);
    sample_value = {tone[3:0], v[11:0], v[15:0] * 16'd7 + tone[15:0] * 16'd13};
endfunction

// pin edge of each sample of the tone
integer pin_edge [0:8191];
integer valid_count = 0;
integer gap_percent = 30;
reg stream_on = 0;
integer tone_edge = 0;

// inputs change at the falling edge; a value set there is loaded at the next rising edge
always @(negedge clk) begin
    if (stream_on && ($urandom % 100) >= gap_percent) begin
        lb_valid <= 1'b1;
        lb_data <= sample_value(tone_id, valid_count);
        pin_edge[valid_count] = cyc + 1;
        valid_count = valid_count + 1;
    end else begin
        lb_valid <= 1'b0;
        lb_data <= $urandom;
    end
end

task automatic start_tone(input integer t);
    begin
        @(negedge clk);
        tone_id = t;
        tone_start <= 1'b1;
        tone_freq <= 20'h400 * (t + 1);
        valid_count = 0;
        stream_on = 1;
        tone_edge = cyc;
        @(negedge clk);
        tone_start <= 1'b0;
    end
endtask

// expected descriptors, in order
integer exp_set [0:63];
integer exp_slot [0:63];
integer exp_v [0:63];
integer exp_tone [0:63];
integer exp_last_edge [0:63];
integer exp_head = 0, exp_tail = 0;
integer done_count = 0;

task automatic capture(input integer set, input integer slot, input integer settle);
    integer go_edge, first, k;
    begin
        @(negedge clk);
        capture_go <= 1'b1;
        capture_set <= set[0];
        capture_slot <= slot[1:0];
        capture_settle <= settle[15:0];
        go_edge = cyc;
        @(negedge clk);
        capture_go <= 1'b0;
        // samples the slot takes
        wait (valid_count > 0);
        first = -1;
        while (first < 0) begin
            for (k = 0; k < valid_count; k = k + 1) begin
                if (first < 0 && pin_edge[k] >= go_edge + settle) first = k;
            end
            if (first < 0) @(negedge clk);
        end
        wait (valid_count >= first + 1024);
        exp_set[exp_tail] = set;
        exp_slot[exp_tail] = slot;
        exp_v[exp_tail] = first;
        exp_tone[exp_tail] = tone_id;
        exp_last_edge[exp_tail] = pin_edge[first + 1023];
        exp_tail = exp_tail + 1;
        @(negedge clk);
        while (!capture_done) @(negedge clk);
    end
endtask

// capture_done three edges after the last sample's pin edge
integer done_index = 0;
always @(negedge clk) begin
    if (rst_n && capture_done) begin
        if (cyc != exp_last_edge[done_index] + 3) begin
            $display("ERROR capture_done at edge %0d, last sample at %0d", cyc, exp_last_edge[done_index]);
            errors = errors + 1;
        end
        if (capture_done_set != exp_set[done_index][0] || capture_done_slot != exp_slot[done_index][1:0]) begin
            $display("ERROR capture_done set/slot %0d/%0d", capture_done_set, capture_done_slot);
            errors = errors + 1;
        end
        if (capture_busy) begin
            $display("ERROR capture_busy with capture_done");
            errors = errors + 1;
        end
        done_index = done_index + 1;
        done_count = done_count + 1;
    end
end

// correlator: one descriptor, 512 reads with random gaps
integer issue_word [0:7];
integer issue_cycle [0:7];
integer issue_head = 0, issue_tail = 0;
integer read_index = 0;
integer words_checked = 0;
integer cur_v, cur_tone, w;
reg reader_busy = 0;

initial begin
    forever begin
        @(negedge clk);
        if (rst_n && corr_req_valid && !reader_busy) begin
            if (corr_req_set != exp_set[read_index][0] || corr_req_slot != exp_slot[read_index][1:0]
                || corr_req_v_start != exp_v[read_index][9:0] || corr_req_freq != 20'h400 * (exp_tone[read_index] + 1)) begin
                $display("ERROR descriptor %0d: set %0d slot %0d v %0d", read_index, corr_req_set, corr_req_slot, corr_req_v_start);
                errors = errors + 1;
            end
            cur_v = exp_v[read_index];
            cur_tone = exp_tone[read_index];
            reader_busy = 1;
            corr_req_ready <= 1'b1;
            @(negedge clk);
            corr_req_ready <= 1'b0;
            w = 0;
            while (w < 512) begin
                if (($urandom % 4) != 0) begin
                    rd_valid <= 1'b1;
                    rd_set <= exp_set[read_index][0];
                    rd_slot <= exp_slot[read_index][1:0];
                    rd_word <= w[8:0];
                    issue_word[issue_tail % 8] = w;
                    issue_cycle[issue_tail % 8] = cyc;
                    issue_tail = issue_tail + 1;
                    w = w + 1;
                end else begin
                    rd_valid <= 1'b0;
                    rd_word <= $urandom;
                end
                @(negedge clk);
            end
            rd_valid <= 1'b0;
            read_index = read_index + 1;
            reader_busy = 0;
        end
    end
end

// read data two cycles after the request
reg [63:0] expect_word;
always @(negedge clk) begin
    if (rst_n && rd_data_valid) begin
        if (issue_head == issue_tail) begin
            $display("ERROR rd_data_valid with no read");
            errors = errors + 1;
        end else begin
            if (cyc != issue_cycle[issue_head % 8] + 2) begin
                $display("ERROR read data at edge %0d, read at %0d", cyc, issue_cycle[issue_head % 8]);
                errors = errors + 1;
            end
            expect_word = {sample_value(cur_tone, cur_v + 2 * issue_word[issue_head % 8]),
                           sample_value(cur_tone, cur_v + 2 * issue_word[issue_head % 8] + 1)};
            if (rd_data !== expect_word) begin
                $display("ERROR word %0d: %h expected %h", issue_word[issue_head % 8], rd_data, expect_word);
                errors = errors + 1;
            end
            words_checked = words_checked + 1;
            issue_head = issue_head + 1;
        end
    end
end

integer t;
initial begin
    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    // four tones, three slots each, reads overlapping captures
    for (t = 0; t < 4; t = t + 1) begin
        gap_percent = (t == 1) ? 0 : 30;
        start_tone(t);
        capture(t % 2, 0, (t == 2) ? 0 : 40);
        capture(t % 2, 1, 17);
        capture(t % 2, 2, 1);
        stream_on = 0;
        wait (!reader_busy && !corr_req_valid);
        repeat (20) @(negedge clk);
        wait (!reader_busy && !corr_req_valid);
    end

    // abort in the middle of a slot
    start_tone(7);
    @(negedge clk);
    capture_go <= 1'b1;
    capture_set <= 1'b0;
    capture_slot <= 2'd0;
    capture_settle <= 16'd5;
    @(negedge clk);
    capture_go <= 1'b0;
    repeat (900) @(negedge clk);
    run_abort <= 1'b1;
    @(negedge clk);
    run_abort <= 1'b0;
    repeat (2000) @(negedge clk);
    if (done_count != 12 || capture_busy || corr_req_valid) begin
        $display("ERROR after abort: done %0d busy %0d", done_count, capture_busy);
        errors = errors + 1;
    end

    // a slot after the abort
    start_tone(8);
    capture(1, 1, 3);
    stream_on = 0;
    wait (!reader_busy && !corr_req_valid);
    repeat (20) @(negedge clk);

    $display("slots %0d, words checked %0d", done_count, words_checked);
    if (words_checked != 13 * 512) begin
        $display("ERROR words checked %0d", words_checked);
        errors = errors + 1;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
end

initial begin
    #(200_000_000);
    $display("BENCH FAIL watchdog");
    $finish;
end

endmodule
