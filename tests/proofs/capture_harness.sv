// Sequencer and capture unit together, with the other units' outputs free
module capture_harness (
    input wire         clk,
    input wire         rst_dp_n,
    input wire         rst_h_dp_n,
    input wire         scan_en,
    input wire         tdd_strobe,
    input wire [6:0]   cfg_tone_count,
    input wire [3:0]   cfg_chain_mask,
    input wire [15:0]  cfg_settle_a,
    input wire [15:0]  cfg_settle_b,
    input wire [17:0]  cfg_guard_a,
    input wire [17:0]  cfg_guard_b,
    input wire [15:0]  cfg_cond_thresh,
    input wire [31:0]  cfg_pivot_floor,
    input wire         start_toggle,
    input wire         abort_toggle,
    input wire         rate_request,
    input wire         bridge_req_toggle,
    input wire         bridge_write,
    input wire [11:0]  bridge_addr,
    input wire [31:0]  bridge_wdata,
    input wire         tone_running,
    input wire         slot_read_done,
    input wire         slot_read_set,
    input wire [1:0]   slot_read_slot,
    input wire [15:0]  slot_span,
    input wire         decision_valid,
    input wire         need_third,
    input wire         result_valid,
    input wire [255:0] result_entry,
    input wire         fit_busy,
    input wire         fit_done,
    input wire         fit_fail,
    input wire [31:0]  lb_data,
    input wire         lb_valid,
    input wire         corr_req_ready,
    input wire         rd_valid,
    input wire         rd_set,
    input wire [1:0]   rd_slot,
    input wire [8:0]   rd_word
);

wire rst_run_n = rst_dp_n & rst_h_dp_n;

// Sequencer outputs
wire [1:0]   rf_chain;
wire [1:0]   rf_lo_phase;
wire         rf_lb_en;
wire         bridge_ack_toggle;
wire [31:0]  bridge_rdata;
wire         bridge_error;
wire         done_toggle;
wire         done_aborted;
wire [3:0]   done_fit_fail;
wire [3:0]   chain_active;
wire [2:0]   strobe_miss_gray;
wire         rate_applied;
wire         run_abort;
wire         tone_start;
wire [19:0]  tone_freq;
wire [7:0]   tone_amp;
wire         tone_stop;
wire         capture_go;
wire         capture_set;
wire [1:0]   capture_slot;
wire [15:0]  capture_settle;
wire         new_tone;
wire [5:0]   tone_index;
wire [1:0]   chain;
wire [19:0]  solve_freq;
wire         deferred;
wire [15:0]  cond_thresh;
wire         fit_clear;
wire         fit_update;
wire [47:0]  fit_b_tx;
wire [47:0]  fit_b_rx;
wire [19:0]  fit_freq;
wire         fit_solve;
wire [31:0]  pivot_floor;

// Capture unit outputs
wire         capture_busy;
wire         capture_done;
wire         capture_done_set;
wire [1:0]   capture_done_slot;
wire         corr_req_valid;
wire         corr_req_set;
wire [1:0]   corr_req_slot;
wire [9:0]   corr_req_v_start;
wire [19:0]  corr_req_freq;
wire [63:0]  rd_data;
wire         rd_data_valid;

iqc_sequencer u_sequencer (.*);

iqc_capture u_capture (.*, .rst_n(rst_run_n));

// Start in reset: one reset is low in the first cycle, and the rule below keeps it low in the second
reg [1:0] cycle = 2'd0;

always @(posedge clk) begin
    if (cycle != 2'd2) begin
        cycle <= cycle + 2'd1;
    end
end

always @(*) begin
    if (cycle == 2'd0) assume (!rst_dp_n || !rst_h_dp_n);
end

// The reset synchronizers hold each reset low for at least two edges
reg dp_high = 1'b1;
reg h_high = 1'b1;
reg dp_fell = 1'b0;
reg h_fell = 1'b0;

always @(posedge clk) begin
    dp_high <= rst_dp_n;
    h_high <= rst_h_dp_n;
    dp_fell <= dp_high && !rst_dp_n;
    h_fell <= h_high && !rst_h_dp_n;
end

always @(*) begin
    if (dp_fell) assume (!rst_dp_n);
    if (h_fell) assume (!rst_h_dp_n);
end

// The properties hold from the third cycle on, after the first reset
wire checking = (cycle == 2'd2);

endmodule
