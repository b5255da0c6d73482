// The correlator at the top's two lanes, for the unit proof of the low-power build
module iqc_correlator_two_lanes (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        run_abort,
    input  wire        corr_req_valid,
    output wire        corr_req_ready,
    input  wire        corr_req_set,
    input  wire [1:0]  corr_req_slot,
    input  wire [9:0]  corr_req_v_start,
    input  wire [19:0] corr_req_freq,
    output wire        rd_valid,
    output wire        rd_set,
    output wire [1:0]  rd_slot,
    output wire [8:0]  rd_word,
    input  wire [63:0] rd_data,
    input  wire        rd_data_valid,
    output wire        corr_valid,
    output wire [1:0]  corr_slot,
    output wire [43:0] corr_t_re,
    output wire [43:0] corr_t_im,
    output wire [43:0] corr_i_re,
    output wire [43:0] corr_i_im,
    output wire        slot_read_done,
    output wire        slot_read_set,
    output wire [1:0]  slot_read_slot,
    output wire [15:0] slot_span
);

    iqc_correlator #(
        .LANES (2)
    ) u_correlator (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .run_abort        (run_abort),
        .corr_req_valid   (corr_req_valid),
        .corr_req_ready   (corr_req_ready),
        .corr_req_set     (corr_req_set),
        .corr_req_slot    (corr_req_slot),
        .corr_req_v_start (corr_req_v_start),
        .corr_req_freq    (corr_req_freq),
        .rd_valid         (rd_valid),
        .rd_set           (rd_set),
        .rd_slot          (rd_slot),
        .rd_word          (rd_word),
        .rd_data          (rd_data),
        .rd_data_valid    (rd_data_valid),
        .corr_valid       (corr_valid),
        .corr_slot        (corr_slot),
        .corr_t_re        (corr_t_re),
        .corr_t_im        (corr_t_im),
        .corr_i_re        (corr_i_re),
        .corr_i_im        (corr_i_im),
        .slot_read_done   (slot_read_done),
        .slot_read_set    (slot_read_set),
        .slot_read_slot   (slot_read_slot),
        .slot_span        (slot_span)
    );

endmodule
