`timescale 1ps/1ps
// Unit bench of iqc_cordic
// Run from the repository root: python3 tb/unit/dsp_vectors.py build/dsp && verilator --binary --timing -Wno-fatal -f tb/unit/cordic.f --top-module tb_cordic --Mdir build/tb_cordic && (cd build/dsp && ../tb_cordic/Vtb_cordic)
module tb_cordic;
    localparam integer COUNT = 21031;
    reg clk = 0;
    reg rst_n = 0;
    reg in_valid = 0;
    reg [31:0] in_phase = 0;
    wire out_valid;
    wire [15:0] out_cos;
    wire [15:0] out_sin;
    reg [31:0] phases [0:COUNT-1];
    reg [31:0] expected [0:COUNT-1];
    integer sent = 0;
    integer got = 0;
    integer errors = 0;
    integer cycle = 0;
    integer first_in = -1;
    integer first_out = -1;
    iqc_cordic dut (.clk(clk), .rst_n(rst_n), .in_valid(in_valid), .in_phase(in_phase),
                    .out_valid(out_valid), .out_cos(out_cos), .out_sin(out_sin));
    always #452 clk = ~clk;
    initial begin
        $readmemh("cordic_phase.hex", phases);
        $readmemh("cordic_expect.hex", expected);
    end
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == 3) rst_n <= 1;
        if (rst_n && sent < COUNT && ($random % 4 != 0)) begin
            in_valid <= 1;
            in_phase <= phases[sent];
            if (first_in < 0) first_in <= cycle + 1;
            sent <= sent + 1;
        end else begin
            in_valid <= 0;
            in_phase <= $random;
        end
        if (out_valid) begin
            if (first_out < 0) first_out <= cycle;
            if ({out_cos, out_sin} !== expected[got]) begin
                errors <= errors + 1;
                if (errors < 10) $display("MISMATCH %0d phase %h got %h expected %h", got, phases[got], {out_cos, out_sin}, expected[got]);
            end
            got <= got + 1;
        end
        if (cycle > COUNT * 2 + 100) begin
            $display("cordic: %0d results, %0d errors, first in edge %0d, first out edge %0d", got, errors, first_in, first_out);
            if (errors != 0 || got != COUNT) $fatal(1, "FAIL");
            $display("BENCH PASS");
            $finish;
        end
    end
endmodule
