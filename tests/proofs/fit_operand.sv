// Mutant 27: product, the one register that reads mul_x, is 0 from a reset until the first load of the
// multiplier operands, because mul_y is still 0 there. mul_x's reset value therefore reaches nothing.
module fit_operand (
    input wire        clk,
    input wire        rst_n,
    input wire        operand_load,
    input wire [16:0] mul_y,
    input wire [33:0] product
);

reg loaded = 1'b0;
reg reset_seen = 1'b0;

always @(posedge clk) begin
    if (!rst_n) begin
        reset_seen <= 1'b1;
        loaded <= 1'b0;
    end else if (operand_load) begin
        loaded <= 1'b1;
    end
end

always @(*) begin
    if (reset_seen && rst_n && !loaded) begin
        assert (mul_y == 17'd0);
        assert (product == 34'd0);
    end
end

endmodule

// The load of mul_x and mul_y in JOB_PASS
bind iqc_fit fit_operand operand (
    .clk          (clk),
    .rst_n        (rst_n),
    .operand_load (!abort_now && job_state == JOB_PASS),
    .mul_y        (mul_y),
    .product      (product)
);
