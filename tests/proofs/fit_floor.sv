// Mutant 91, step 2: in THRESHOLD, the one state that reads it, floor_value holds PIVOT_FLOOR as taken
// by the last solve that the fit accepted alone in IDLE, whatever updates and solves came together before.
module fit_floor (
    input wire        clk,
    input wire        rst_n,
    input wire        solve_taken,
    input wire [31:0] pivot_floor,
    input wire        threshold_step,
    input wire [31:0] floor_value
);

reg [31:0] accepted = 32'd0;
reg reset_seen = 1'b0;

always @(posedge clk) begin
    if (!rst_n) begin
        reset_seen <= 1'b1;
        accepted <= 32'd0;
    end else if (solve_taken) begin
        accepted <= pivot_floor;
    end
end

always @(*) begin
    if (reset_seen && rst_n && threshold_step) begin
        assert (floor_value == accepted);
    end
end

endmodule

// A solve taken in IDLE with no clear and no update beside it
bind iqc_fit fit_floor floor (
    .clk            (clk),
    .rst_n          (rst_n),
    .solve_taken    (state == IDLE && !fit_clear && !fit_update && fit_solve),
    .pivot_floor    (pivot_floor),
    .threshold_step (state == THRESHOLD),
    .floor_value    (floor_value)
);
