// A known pattern shifted through all 16 scan chains of the stitched netlist
`timescale 1ns/100fs

module scan_shift_tb;

`include "bench_common.svh"

localparam int CHAINS = 16;
localparam int EXTRA_SHIFTS = 96;

int lengths [CHAINS];
int longest = 0;

// Chain lengths from the stitcher's report: one line a chain, "chain tree flops first last"
task automatic read_lengths(input string path);
    int file;
    int chain;
    int flops;
    string line;
    string tree;

    foreach (lengths[index]) lengths[index] = -1;
    file = $fopen(path, "r");
    if (file == 0) begin
        fault($sformatf("cannot open %s", path));
        return;
    end
    while ($fgets(line, file)) begin
        if ($sscanf(line, "%d %s %d", chain, tree, flops) == 3 && chain >= 0 && chain < CHAINS) begin
            lengths[chain] = flops;
        end
    end
    $fclose(file);
    foreach (lengths[index]) begin
        if (lengths[index] <= 0) begin
            fault($sformatf("%s gives no length for chain %0d", path, index));
        end
        longest = (lengths[index] > longest) ? lengths[index] : longest;
    end
endtask

// Shift clock, started once the chain lengths are known
logic shifting = 1'b0;

initial begin
    wait (shifting);
    forever begin
        #(SCAN_CLK_HALF);
        scan_clk = ~scan_clk;
    end
end

initial begin
    string path;
    int shifts;
    int intact;
    int mismatches [CHAINS];
    logic [CHAINS-1:0] pattern [];
    logic [CHAINS-1:0] expected;

    if (!$value$plusargs("chains=%s", path)) begin
        path = "build/place/reports/scan_chains.txt";
    end
    read_lengths(path);
    if (errors > 0) begin
        verdict("scan_shift", "unread", $sformatf("%0d", CHAINS), 1'b0);
    end

    // Shift mode: functional clocks held low, so the clock muxes pass scan_clk alone
    clocks_run = 1'b0;
    dp_rst_n = 1'b1;
    hresetn = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20;

    // Each SDFH holds the complement of what it takes, so a chain of n flops inverts n times
    shifts = longest + EXTRA_SHIFTS;
    pattern = new[shifts];
    foreach (pattern[index]) pattern[index] = CHAINS'($urandom);
    foreach (mismatches[chain]) mismatches[chain] = 0;
    shifting = 1'b1;
    for (int shift = 0; shift < shifts; shift++) begin
        @(negedge scan_clk);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (shift >= lengths[chain]) begin
                expected[chain] = pattern[shift - lengths[chain]][chain] ^ lengths[chain][0];
                if (scan_out[chain] !== expected[chain]) begin
                    mismatches[chain]++;
                    if (mismatches[chain] == 1) begin
                        fault($sformatf("chain %0d: scan_out is %b after %0d shifts, %b expected",
                                        chain, scan_out[chain], shift, expected[chain]));
                    end
                end
            end
        end
        scan_in = pattern[shift];
    end

    intact = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
        $display("MEASURE chain %0d length %0d checked_bits %0d mismatches %0d", chain, lengths[chain],
                 shifts - lengths[chain], mismatches[chain]);
        if (mismatches[chain] == 0) intact++;
    end
    verdict("scan_shift", $sformatf("%0d", intact), $sformatf("%0d", CHAINS), intact == CHAINS);
end

endmodule
