// Mutant 24, step 2: every load of RX read data follows a cycle in which the fit reads the RX macro.
// The RX macro's read data is free, and the checks start with the first reset.
module fit_rx_read (
    input wire clk,
    input wire rst_n,
    input wire mem_read_rx,
    input wire start_load,
    input wire value_load,
    input wire tap_load
);

reg read_before = 1'b0;
reg reset_seen = 1'b0;

always @(posedge clk) begin
    read_before <= mem_read_rx;
    if (!rst_n) begin
        reset_seen <= 1'b1;
    end
end

always @(*) begin
    if (reset_seen && rst_n) begin
        if (start_load) assert (read_before);
        if (value_load) assert (read_before);
        if (tap_load) assert (read_before);
    end
end

endmodule

// start_re and start_im at read step 2, value_re and value_im at read step 3, coef_wdata_rx at taps 2 to 9
bind iqc_fit fit_rx_read rx_read (
    .clk         (clk),
    .rst_n       (rst_n),
    .mem_read_rx (mem_read_rx),
    .start_load  (job_state == JOB_READ && read_step == 3'd2 && job_start_memory && term == 3'd0 && !part_im && job_start_rx),
    .value_load  (job_state == JOB_READ && read_step == 3'd3 && job_value_memory && job_value_rx),
    .tap_load    (state == TAP_WRITE && tap >= 4'd2 && tap <= 4'd9)
);
