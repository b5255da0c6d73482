// No unknown on a control output after the resets, and none on data while it is valid
`timescale 1ns/100fs

module reset_x_tb;

`include "bench_common.svh"

localparam real SAMPLE_STEP = 0.02;
localparam int TONE_EDGES = 300;

int unknowns = 0;
int samples = 0;
int coef_valid_samples = 0;

task automatic unknown(input string name);
    unknowns++;
    fault($sformatf("%s is unknown", name));
endtask

// Outputs are sampled every 20 ps: fabric outputs from the release of hresetn, datapath
// outputs from the release of dp_rst_n.
initial begin
    forever begin
        #(SAMPLE_STEP);
        if (hresetn_released > 0) begin
            samples++;
            if ($isunknown(hreadyout)) unknown("hreadyout");
            if ($isunknown(hresp)) unknown("hresp");
            if ($isunknown(irq)) unknown("irq");
            if ($isunknown(coef_rd_valid)) unknown("coef_rd_valid");
            if ($isunknown(coef_ready)) unknown("coef_ready");
            if (coef_rd_valid === 1'b1) coef_valid_samples++;
            if (coef_rd_valid === 1'b1 && $isunknown({coef_rd_tx, coef_rd_rx})) unknown("coefficient data while coef_rd_valid");
        end
        if (dp_rst_released > 0) begin
            if ($isunknown(tone_valid)) unknown("tone_valid");
            if ($isunknown(rf_chain)) unknown("rf_chain");
            if ($isunknown(rf_lo_phase)) unknown("rf_lo_phase");
            if ($isunknown(rf_lb_en)) unknown("rf_lb_en");
            if (tone_valid === 1'b1 && $isunknown(tone_data)) unknown("tone_data while tone_valid");
        end
    end
end

initial begin
    logic [31:0] data;
    int tone_samples;

    reset_both();

    // Register reads, a table read and the coefficient port after the resets
    ahb_read(STATUS, data);
    if ($isunknown(data)) unknown("hrdata of STATUS");
    ahb_read(CTRL, data);
    if ($isunknown(data)) unknown("hrdata of CTRL");
    for (int address = 0; address < 8; address++) begin
        @(posedge hclk);
        #(DRIVE_DELAY);
        coef_rd_en = 1'b1;
        coef_rd_addr = 5'(address);
    end
    @(posedge hclk);
    #(DRIVE_DELAY);
    coef_rd_en = 1'b0;

    // A run with one tone, so tone_valid and tone_data are seen high
    program_minimal_run(4'h1, 32'h0);
    ahb_read(TONE_BASE, data);
    if ($isunknown(data)) unknown("hrdata of TONE[0]");
    repeat (500) @(posedge `CLK_DP);
    strobe_pulse();
    tone_samples = 0;
    repeat (TONE_EDGES) begin
        @(posedge `CLK_DP);
        if (tone_valid === 1'b1) tone_samples++;
    end
    ahb_read(STATUS, data);
    if ($isunknown(data)) unknown("hrdata of STATUS during the run");

    $display("MEASURE samples %0d", samples);
    $display("MEASURE tone_samples %0d", tone_samples);
    $display("MEASURE coef_valid_samples %0d", coef_valid_samples);
    $display("MEASURE unknown_samples %0d", unknowns);
    if (tone_samples == 0) begin
        fault("the tone never started, so tone_data was not seen valid");
    end
    verdict("reset_x", $sformatf("%0d", unknowns), "0", unknowns == 0);
end

endmodule
