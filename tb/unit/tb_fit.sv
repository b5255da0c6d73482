`timescale 1ps/1ps
// Unit bench of iqc_fit
// Run from the repository root: python3 tb/unit/solver_fit_vectors.py build/solver_fit && verilator --binary --timing -Wno-fatal -f tb/unit/fit.f --top-module tb_fit --Mdir build/tb_fit && (cd build/solver_fit && ../tb_fit/Vtb_fit)
module tb_fit;
    reg clk = 0;
    reg rst_n = 0;
    reg run_abort = 0;
    reg fit_clear = 0;
    reg fit_update = 0;
    reg [47:0] fit_b_tx = 0;
    reg [47:0] fit_b_rx = 0;
    reg [19:0] fit_freq = 0;
    reg fit_solve = 0;
    reg [1:0] chain = 0;
    reg [31:0] pivot_floor = 0;
    wire fit_busy;
    wire fit_done;
    wire fit_fail;
    wire [3:0] lock_req;
    reg [3:0] lock_grant = 0;
    wire coef_we;
    wire [4:0] coef_waddr;
    wire [45:0] coef_wdata_tx;
    wire [45:0] coef_wdata_rx;
    wire update_done_toggle;
    wire [1:0] update_chain;

    iqc_fit dut (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .run_abort(run_abort), .fit_clear(fit_clear),
                 .fit_update(fit_update), .fit_b_tx(fit_b_tx), .fit_b_rx(fit_b_rx), .fit_freq(fit_freq),
                 .fit_solve(fit_solve), .chain(chain), .pivot_floor(pivot_floor), .fit_busy(fit_busy),
                 .fit_done(fit_done), .fit_fail(fit_fail), .lock_req(lock_req), .lock_grant(lock_grant),
                 .coef_we(coef_we), .coef_waddr(coef_waddr), .coef_wdata_tx(coef_wdata_tx),
                 .coef_wdata_rx(coef_wdata_rx), .update_done_toggle(update_done_toggle),
                 .update_chain(update_chain));

    always #452 clk = ~clk;

    // Coefficient store stand-in: grant 6 cycles after the request, drop it with the request
    reg [45:0] store_tx [0:31];
    reg [45:0] store_rx [0:31];
    reg last_toggle = 0;
    integer grant_count = 0;
    integer errors = 0;
    integer writes = 0;
    integer c;

    always @(posedge clk) begin
        if (coef_we) begin
            if (!lock_grant[coef_waddr[4:3]]) begin
                $display("ERROR tap written without the grant");
                errors = errors + 1;
            end
            store_tx[coef_waddr] <= coef_wdata_tx;
            store_rx[coef_waddr] <= coef_wdata_rx;
            writes = writes + 1;
        end
        if (update_done_toggle != last_toggle) begin
            last_toggle <= update_done_toggle;
            if (coef_we || !lock_grant[update_chain]) begin
                $display("ERROR update toggle with a write or without the grant");
                errors = errors + 1;
            end
        end
        for (c = 0; c < 4; c = c + 1) begin
            if (lock_req[c] && !lock_grant[c]) begin
                grant_count = grant_count + 1;
                if (grant_count == 6) begin
                    lock_grant[c] <= 1;
                    grant_count = 0;
                end
            end
            if (!lock_req[c] && lock_grant[c]) lock_grant[c] <= 0;
        end
    end

    reg [7:0] op;
    reg [19:0] freq;
    reg [47:0] term_tx;
    reg [47:0] term_rx;
    reg [3:0] solve_chain;
    reg [31:0] floor_value;
    reg [3:0] expect_fail;
    reg [47:0] expect_tx [0:7];
    reg [47:0] expect_rx [0:7];
    integer file;
    integer count;
    integer m;
    integer cycles;
    integer abort_cycle;
    integer late;
    integer fits = 0;
    integer aborts = 0;
    integer worst_update = 0;
    integer worst_solve = 0;

    task clear_chain;
        begin
            for (m = 0; m < 8; m = m + 1) begin
                store_tx[{solve_chain[1:0], m[2:0]}] = 46'd0;
                store_rx[{solve_chain[1:0], m[2:0]}] = 46'd0;
            end
        end
    endtask

    task check_chain;
        input integer written;
        begin
            for (m = 0; m < 8; m = m + 1) begin
                if (written && (store_tx[{solve_chain[1:0], m[2:0]}] !== expect_tx[m][45:0]
                                || store_rx[{solve_chain[1:0], m[2:0]}] !== expect_rx[m][45:0])) begin
                    $display("ERROR fit %0d tap %0d: %h %h, expected %h %h", fits, m,
                             store_tx[{solve_chain[1:0], m[2:0]}], store_rx[{solve_chain[1:0], m[2:0]}],
                             expect_tx[m][45:0], expect_rx[m][45:0]);
                    errors = errors + 1;
                end
                if (!written && (store_tx[{solve_chain[1:0], m[2:0]}] !== 46'd0)) begin
                    $display("ERROR fit %0d tap %0d written", fits, m);
                    errors = errors + 1;
                end
            end
        end
    endtask

    initial begin
        file = $fopen("fit_ops.txt", "r");
        if (file == 0) $fatal(1, "fit_ops.txt not found");
        repeat (4) @(negedge clk);
        rst_n = 1;
        repeat (2) @(negedge clk);
        op = "C";
        while (op != "E") begin
            count = $fscanf(file, " %c", op);

            // clear
            if (op == "C") begin
                @(negedge clk);
                fit_clear = 1;
                @(negedge clk);
                fit_clear = 0;
                while (fit_busy) @(negedge clk);
            end

            // update, whole or cut by run_abort
            if (op == "U" || op == "X") begin
                abort_cycle = 0;
                if (op == "X") count = $fscanf(file, "%d", abort_cycle);
                count = $fscanf(file, "%h %h %h", freq, term_tx, term_rx);
                @(negedge clk);
                fit_update = 1;
                fit_freq = freq;
                fit_b_tx = term_tx;
                fit_b_rx = term_rx;
                @(negedge clk);
                fit_update = 0;
                cycles = 0;
                while (fit_busy) begin
                    if (cycles + 1 == abort_cycle) run_abort = 1;
                    @(negedge clk);
                    run_abort = 0;
                    cycles = cycles + 1;
                end
                if (op == "U" && cycles > worst_update) worst_update = cycles;
                if (op == "X") aborts = aborts + 1;
            end

            // solve
            if (op == "S") begin
                count = $fscanf(file, "%h %h %h", solve_chain, floor_value, expect_fail);
                if (!expect_fail[0]) begin
                    for (m = 0; m < 8; m = m + 1) count = $fscanf(file, "%h %h", expect_tx[m], expect_rx[m]);
                end
                clear_chain;
                @(negedge clk);
                fit_solve = 1;
                chain = solve_chain[1:0];
                pivot_floor = floor_value;
                @(negedge clk);
                fit_solve = 0;
                cycles = 0;
                while (!fit_done && cycles < 40000) begin
                    @(negedge clk);
                    cycles = cycles + 1;
                end
                if (!expect_fail[0] && cycles > worst_solve) worst_solve = cycles;
                if (fit_fail !== expect_fail[0]) begin
                    $display("ERROR fit %0d fit_fail %b, expected %b", fits, fit_fail, expect_fail[0]);
                    errors = errors + 1;
                end
                check_chain(!expect_fail[0]);
                @(negedge clk);
                if (fit_busy || lock_req != 4'd0) begin
                    $display("ERROR fit %0d still busy after fit_done", fits);
                    errors = errors + 1;
                end
                fits = fits + 1;
            end

            // solve cut by run_abort: taps written only if the lock was already requested
            if (op == "Y") begin
                count = $fscanf(file, "%d %h", abort_cycle, solve_chain);
                for (m = 0; m < 8; m = m + 1) count = $fscanf(file, "%h %h", expect_tx[m], expect_rx[m]);
                clear_chain;
                @(negedge clk);
                fit_solve = 1;
                chain = solve_chain[1:0];
                pivot_floor = 32'd448;
                @(negedge clk);
                fit_solve = 0;
                repeat (abort_cycle - 1) @(negedge clk);
                late = (lock_req != 4'd0);
                run_abort = 1;
                @(negedge clk);
                run_abort = 0;
                while (fit_busy) begin
                    if (fit_done) begin
                        $display("ERROR fit_done after run_abort");
                        errors = errors + 1;
                    end
                    @(negedge clk);
                end
                check_chain(late);
                aborts = aborts + 1;
            end
        end
        $display("fits %0d, aborts %0d, %0d taps written, update %0d cycles, solve %0d cycles to fit_done",
                 fits, aborts, writes, worst_update, worst_solve);
        if (errors != 0 || fits == 0) $fatal(1, "%0d errors", errors);
        $display("%0d passed, 0 failed", fits + aborts);
        $finish;
    end
endmodule
