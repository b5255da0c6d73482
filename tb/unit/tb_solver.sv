`timescale 1ps/1ps
// Unit bench of iqc_solver
// Run from the repository root: python3 tb/unit/solver_fit_vectors.py build/solver_fit && verilator --binary --timing -Wno-fatal -f tb/unit/solver.f --top-module tb_solver --Mdir build/tb_solver && (cd build/solver_fit && ../tb_solver/Vtb_solver)
module tb_solver;
    reg clk = 0;
    reg rst_n = 0;
    reg run_abort = 0;
    reg new_tone = 0;
    reg [1:0] chain = 0;
    reg [19:0] solve_freq = 0;
    reg deferred = 0;
    reg [15:0] cond_thresh = 0;
    reg corr_valid = 0;
    reg [1:0] corr_slot = 0;
    reg [43:0] corr_t_re = 0;
    reg [43:0] corr_t_im = 0;
    reg [43:0] corr_i_re = 0;
    reg [43:0] corr_i_im = 0;
    wire decision_valid;
    wire need_third;
    wire result_valid;
    wire [255:0] result_entry;

    iqc_solver dut (.clk(clk), .rst_n(rst_n), .run_abort(run_abort), .new_tone(new_tone), .chain(chain),
                    .solve_freq(solve_freq), .deferred(deferred), .cond_thresh(cond_thresh),
                    .corr_valid(corr_valid), .corr_slot(corr_slot), .corr_t_re(corr_t_re), .corr_t_im(corr_t_im),
                    .corr_i_re(corr_i_re), .corr_i_im(corr_i_im), .decision_valid(decision_valid),
                    .need_third(need_third), .result_valid(result_valid), .result_entry(result_entry));

    always #452 clk = ~clk;

    reg [43:0] sums [0:11];
    reg [3:0] tone_chain;
    reg [19:0] tone_freq;
    reg [3:0] tone_deferred;
    reg [15:0] tone_thresh;
    reg [15:0] expect_kappa;
    reg [3:0] expect_third;
    reg [255:0] expect_entry;
    integer file;
    integer count;
    integer n;
    integer wait_cycles;
    integer drop;
    integer tones = 0;
    integer drops = 0;
    integer errors = 0;
    integer worst_decision = 0;
    integer worst_result = 0;

    task send;
        input integer slot;
        begin
            @(negedge clk);
            corr_valid = 1;
            corr_slot = slot;
            corr_t_re = sums[4 * slot];
            corr_t_im = sums[4 * slot + 1];
            corr_i_re = sums[4 * slot + 2];
            corr_i_im = sums[4 * slot + 3];
            @(negedge clk);
            corr_valid = 0;
        end
    endtask

    task pulse_new_tone;
        begin
            @(negedge clk);
            new_tone = 1;
            @(negedge clk);
            new_tone = 0;
        end
    endtask

    initial begin
        file = $fopen("solver_tones.txt", "r");
        if (file == 0) $fatal(1, "solver_tones.txt not found");
        repeat (4) @(negedge clk);
        rst_n = 1;
        while (!$feof(file)) begin
            count = $fscanf(file, "%h %h %h %h", tone_chain, tone_freq, tone_deferred, tone_thresh);
            if (count == 4) begin
                for (n = 0; n < 12; n = n + 1) count = $fscanf(file, "%h", sums[n]);
                count = $fscanf(file, "%h %h %h", expect_kappa, expect_third, expect_entry);

                // every third tone follows one dropped by run_abort
                if (tones % 3 == 1) begin
                    pulse_new_tone;
                    send(0);
                    repeat (300) @(negedge clk);
                    send(1);
                    drop = $urandom_range(0, 260);
                    repeat (drop) @(negedge clk);
                    run_abort = 1;
                    @(negedge clk);
                    run_abort = 0;
                    repeat (600) begin
                        @(negedge clk);
                        if (result_valid || decision_valid) begin
                            $display("ERROR pulse after run_abort");
                            errors = errors + 1;
                        end
                    end
                    drops = drops + 1;
                end

                chain = tone_chain[1:0];
                solve_freq = tone_freq;
                cond_thresh = tone_thresh;
                deferred = 0;
                pulse_new_tone;
                repeat (5) @(negedge clk);
                send(0);
                repeat (300) @(negedge clk);
                send(1);
                wait_cycles = 0;
                while (!decision_valid) begin
                    @(negedge clk);
                    wait_cycles = wait_cycles + 1;
                end
                if (wait_cycles > worst_decision) worst_decision = wait_cycles;
                if (need_third !== expect_third[0] || dut.kappa !== expect_kappa) begin
                    $display("ERROR tone %0d need_third %b kappa %h, expected %b %h", tones, need_third, dut.kappa,
                             expect_third[0], expect_kappa);
                    errors = errors + 1;
                end
                if (need_third) begin
                    repeat (400) @(negedge clk);
                    deferred = tone_deferred[0];
                    send(2);
                end
                wait_cycles = 0;
                while (!result_valid && wait_cycles < 2000) begin
                    @(negedge clk);
                    wait_cycles = wait_cycles + 1;
                end
                if (wait_cycles > worst_result) worst_result = wait_cycles;
                if (result_entry !== expect_entry) begin
                    $display("ERROR tone %0d entry %h, expected %h", tones, result_entry, expect_entry);
                    errors = errors + 1;
                end
                tones = tones + 1;
            end
        end
        $display("tones %0d (%0d dropped tones between them), decision after %0d cycles, entry after %0d",
                 tones, drops, worst_decision, worst_result);
        if (errors != 0 || tones == 0) $fatal(1, "%0d errors", errors);
        $display("%0d passed, 0 failed", tones);
        $finish;
    end
endmodule
