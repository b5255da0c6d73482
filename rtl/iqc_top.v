// Holsworthy-IQC: joint TX/RX IQ calibration engine for the four chains of a 4T4R transceiver.
// The sequencer injects a tone in each guard period, the capture unit stores what returns
// through the loopback at two or three LO phases, the correlator and the solver measure the
// image terms, and the fit turns a sweep of tones into corrector FIRs read on hclk.
module iqc_top #(
    parameter integer LANES = 2
) (
    input  wire        clk_a,
    input  wire        clk_b,
    input  wire        hclk,
    input  wire        scan_clk,
    input  wire        dp_rst_n,

    // loopback, strobe and tone injection
    input  wire [31:0] lb_data,
    input  wire        lb_valid,
    input  wire        tdd_strobe,
    output wire [31:0] tone_data,
    output wire        tone_valid,

    // RF control
    output wire [1:0]  rf_chain,
    output wire [1:0]  rf_lo_phase,
    output wire        rf_lb_en,

    // AHB-Lite slave
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    input  wire        hresetn,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,
    output wire        irq,

    // coefficient read port
    input  wire        coef_rd_en,
    input  wire [4:0]  coef_rd_addr,
    output wire [45:0] coef_rd_tx,
    output wire [45:0] coef_rd_rx,
    output wire        coef_rd_valid,
    output wire [3:0]  coef_ready,

    // scan
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // clocks and resets
    wire clk_dp;
    wire hclk_int;
    wire rst_dp_n;
    wire rst_h_dp_n;
    wire rst_dp_h_n;
    wire rst_h_n;
    wire dp_clk_run;
    wire rate_applied;

    // Either reset clears the datapath's run state; the sequencer sees both apart.
    wire rst_run_n = rst_dp_n & rst_h_dp_n;

    // hclk to clk_dp
    wire [6:0]  cfg_tone_count;
    wire [3:0]  cfg_chain_mask;
    wire [15:0] cfg_settle_a;
    wire [15:0] cfg_settle_b;
    wire [17:0] cfg_guard_a;
    wire [17:0] cfg_guard_b;
    wire [15:0] cfg_cond_thresh;
    wire [31:0] cfg_pivot_floor;
    wire        start_toggle;
    wire        abort_toggle;
    wire        rate_request;
    wire        bridge_req_toggle;
    wire        bridge_write;
    wire [11:0] bridge_addr;
    wire [31:0] bridge_wdata;

    // clk_dp to hclk
    wire        bridge_ack_toggle;
    wire [31:0] bridge_rdata;
    wire        bridge_error;
    wire        done_toggle;
    wire        done_aborted;
    wire [3:0]  done_fit_fail;
    wire [3:0]  chain_active;
    wire [2:0]  strobe_miss_gray;
    wire [3:0]  coef_valid;
    wire        clear_valid;

    // sequencer to the datapath
    wire        run_abort;
    wire        tone_start;
    wire [19:0] tone_freq;
    wire [7:0]  tone_amp;
    wire        tone_stop;
    wire        tone_running;
    wire        capture_go;
    wire        capture_set;
    wire [1:0]  capture_slot;
    wire [15:0] capture_settle;
    wire        capture_done;
    wire        capture_done_set;
    wire [1:0]  capture_done_slot;
    wire        capture_busy;

    // capture to correlator
    wire        corr_req_valid;
    wire        corr_req_ready;
    wire        corr_req_set;
    wire [1:0]  corr_req_slot;
    wire [9:0]  corr_req_v_start;
    wire [19:0] corr_req_freq;
    wire        rd_valid;
    wire        rd_set;
    wire [1:0]  rd_slot;
    wire [8:0]  rd_word;
    wire [63:0] rd_data;
    wire        rd_data_valid;

    // correlator to solver and sequencer
    wire        corr_valid;
    wire [1:0]  corr_slot;
    wire [43:0] corr_t_re;
    wire [43:0] corr_t_im;
    wire [43:0] corr_i_re;
    wire [43:0] corr_i_im;
    wire        slot_read_done;
    wire        slot_read_set;
    wire [1:0]  slot_read_slot;
    wire [15:0] slot_span;

    // solver
    wire         new_tone;
    wire [5:0]   tone_index;
    wire [1:0]   chain;
    wire [19:0]  solve_freq;
    wire         deferred;
    wire [15:0]  cond_thresh;
    wire         decision_valid;
    wire         need_third;
    wire         result_valid;
    wire [255:0] result_entry;

    // fit and coefficient store
    wire        fit_clear;
    wire        fit_update;
    wire [47:0] fit_b_tx;
    wire [47:0] fit_b_rx;
    wire [19:0] fit_freq;
    wire        fit_solve;
    wire [31:0] pivot_floor;
    wire        fit_busy;
    wire        fit_done;
    wire        fit_fail;
    wire [3:0]  lock_req;
    wire [3:0]  lock_grant;
    wire        coef_we;
    wire [4:0]  coef_waddr;
    wire [45:0] coef_wdata_tx;
    wire [45:0] coef_wdata_rx;
    wire        update_done_toggle;
    wire [1:0]  update_chain;

    // Scan chains are stitched in the layout; until then the outputs are held low.
    assign scan_out = 16'd0;

    iqc_clocks u_clocks (
        .clk_a        (clk_a),
        .clk_b        (clk_b),
        .hclk         (hclk),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .dp_rst_n     (dp_rst_n),
        .hresetn      (hresetn),
        .rate_applied (rate_applied),
        .clk_dp       (clk_dp),
        .hclk_int     (hclk_int),
        .rst_dp_n     (rst_dp_n),
        .rst_h_dp_n   (rst_h_dp_n),
        .rst_dp_h_n   (rst_dp_h_n),
        .rst_h_n      (rst_h_n),
        .dp_clk_run   (dp_clk_run)
    );

    iqc_ahb u_ahb (
        .hclk              (hclk_int),
        .hrst_n            (rst_h_n),
        .dp_reset_h_n      (rst_dp_h_n),
        .dp_clk_run        (dp_clk_run),
        .hsel              (hsel),
        .haddr             (haddr),
        .htrans            (htrans),
        .hwrite            (hwrite),
        .hsize             (hsize),
        .hwdata            (hwdata),
        .hready            (hready),
        .hreadyout         (hreadyout),
        .hresp             (hresp),
        .hrdata            (hrdata),
        .irq               (irq),
        .cfg_tone_count    (cfg_tone_count),
        .cfg_chain_mask    (cfg_chain_mask),
        .cfg_settle_a      (cfg_settle_a),
        .cfg_settle_b      (cfg_settle_b),
        .cfg_guard_a       (cfg_guard_a),
        .cfg_guard_b       (cfg_guard_b),
        .cfg_cond_thresh   (cfg_cond_thresh),
        .cfg_pivot_floor   (cfg_pivot_floor),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .rate_request      (rate_request),
        .bridge_req_toggle (bridge_req_toggle),
        .bridge_write      (bridge_write),
        .bridge_addr       (bridge_addr),
        .bridge_wdata      (bridge_wdata),
        .bridge_ack_toggle (bridge_ack_toggle),
        .bridge_rdata      (bridge_rdata),
        .bridge_error      (bridge_error),
        .done_toggle       (done_toggle),
        .done_aborted      (done_aborted),
        .done_fit_fail     (done_fit_fail),
        .rate_applied      (rate_applied),
        .chain_active      (chain_active),
        .strobe_miss_gray  (strobe_miss_gray),
        .coef_valid        (coef_valid),
        .clear_valid       (clear_valid)
    );

    iqc_sequencer u_sequencer (
        .clk               (clk_dp),
        .rst_dp_n          (rst_dp_n),
        .rst_h_dp_n        (rst_h_dp_n),
        .scan_en           (scan_en),
        .tdd_strobe        (tdd_strobe),
        .rf_chain          (rf_chain),
        .rf_lo_phase       (rf_lo_phase),
        .rf_lb_en          (rf_lb_en),
        .cfg_tone_count    (cfg_tone_count),
        .cfg_chain_mask    (cfg_chain_mask),
        .cfg_settle_a      (cfg_settle_a),
        .cfg_settle_b      (cfg_settle_b),
        .cfg_guard_a       (cfg_guard_a),
        .cfg_guard_b       (cfg_guard_b),
        .cfg_cond_thresh   (cfg_cond_thresh),
        .cfg_pivot_floor   (cfg_pivot_floor),
        .start_toggle      (start_toggle),
        .abort_toggle      (abort_toggle),
        .rate_request      (rate_request),
        .bridge_req_toggle (bridge_req_toggle),
        .bridge_write      (bridge_write),
        .bridge_addr       (bridge_addr),
        .bridge_wdata      (bridge_wdata),
        .bridge_ack_toggle (bridge_ack_toggle),
        .bridge_rdata      (bridge_rdata),
        .bridge_error      (bridge_error),
        .done_toggle       (done_toggle),
        .done_aborted      (done_aborted),
        .done_fit_fail     (done_fit_fail),
        .chain_active      (chain_active),
        .strobe_miss_gray  (strobe_miss_gray),
        .rate_applied      (rate_applied),
        .run_abort         (run_abort),
        .tone_start        (tone_start),
        .tone_freq         (tone_freq),
        .tone_amp          (tone_amp),
        .tone_stop         (tone_stop),
        .tone_running      (tone_running),
        .capture_go        (capture_go),
        .capture_set       (capture_set),
        .capture_slot      (capture_slot),
        .capture_settle    (capture_settle),
        .capture_done      (capture_done),
        .capture_done_set  (capture_done_set),
        .capture_done_slot (capture_done_slot),
        .capture_busy      (capture_busy),
        .slot_read_done    (slot_read_done),
        .slot_read_set     (slot_read_set),
        .slot_read_slot    (slot_read_slot),
        .slot_span         (slot_span),
        .new_tone          (new_tone),
        .tone_index        (tone_index),
        .chain             (chain),
        .solve_freq        (solve_freq),
        .deferred          (deferred),
        .cond_thresh       (cond_thresh),
        .decision_valid    (decision_valid),
        .need_third        (need_third),
        .result_valid      (result_valid),
        .result_entry      (result_entry),
        .fit_clear         (fit_clear),
        .fit_update        (fit_update),
        .fit_b_tx          (fit_b_tx),
        .fit_b_rx          (fit_b_rx),
        .fit_freq          (fit_freq),
        .fit_solve         (fit_solve),
        .pivot_floor       (pivot_floor),
        .fit_busy          (fit_busy),
        .fit_done          (fit_done),
        .fit_fail          (fit_fail)
    );

    iqc_tone_gen u_tone_gen (
        .clk          (clk_dp),
        .rst_n        (rst_run_n),
        .tone_start   (tone_start),
        .tone_freq    (tone_freq),
        .tone_amp     (tone_amp),
        .tone_stop    (tone_stop),
        .tone_data    (tone_data),
        .tone_valid   (tone_valid),
        .tone_running (tone_running)
    );

    iqc_capture u_capture (
        .clk               (clk_dp),
        .rst_n             (rst_run_n),
        .scan_en           (scan_en),
        .lb_data           (lb_data),
        .lb_valid          (lb_valid),
        .tone_start        (tone_start),
        .tone_freq         (tone_freq),
        .run_abort         (run_abort),
        .capture_go        (capture_go),
        .capture_set       (capture_set),
        .capture_slot      (capture_slot),
        .capture_settle    (capture_settle),
        .capture_busy      (capture_busy),
        .capture_done      (capture_done),
        .capture_done_set  (capture_done_set),
        .capture_done_slot (capture_done_slot),
        .corr_req_valid    (corr_req_valid),
        .corr_req_ready    (corr_req_ready),
        .corr_req_set      (corr_req_set),
        .corr_req_slot     (corr_req_slot),
        .corr_req_v_start  (corr_req_v_start),
        .corr_req_freq     (corr_req_freq),
        .rd_valid          (rd_valid),
        .rd_set            (rd_set),
        .rd_slot           (rd_slot),
        .rd_word           (rd_word),
        .rd_data           (rd_data),
        .rd_data_valid     (rd_data_valid)
    );

    iqc_correlator #(
        .LANES (LANES)
    ) u_correlator (
        .clk              (clk_dp),
        .rst_n            (rst_run_n),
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

    iqc_solver u_solver (
        .clk            (clk_dp),
        .rst_n          (rst_run_n),
        .run_abort      (run_abort),
        .new_tone       (new_tone),
        .chain          (chain),
        .solve_freq     (solve_freq),
        .deferred       (deferred),
        .cond_thresh    (cond_thresh),
        .corr_valid     (corr_valid),
        .corr_slot      (corr_slot),
        .corr_t_re      (corr_t_re),
        .corr_t_im      (corr_t_im),
        .corr_i_re      (corr_i_re),
        .corr_i_im      (corr_i_im),
        .decision_valid (decision_valid),
        .need_third     (need_third),
        .result_valid   (result_valid),
        .result_entry   (result_entry)
    );

    iqc_fit u_fit (
        .clk                (clk_dp),
        .rst_n              (rst_run_n),
        .scan_en            (scan_en),
        .run_abort          (run_abort),
        .fit_clear          (fit_clear),
        .fit_update         (fit_update),
        .fit_b_tx           (fit_b_tx),
        .fit_b_rx           (fit_b_rx),
        .fit_freq           (fit_freq),
        .fit_solve          (fit_solve),
        .chain              (chain),
        .pivot_floor        (pivot_floor),
        .fit_busy           (fit_busy),
        .fit_done           (fit_done),
        .fit_fail           (fit_fail),
        .lock_req           (lock_req),
        .lock_grant         (lock_grant),
        .coef_we            (coef_we),
        .coef_waddr         (coef_waddr),
        .coef_wdata_tx      (coef_wdata_tx),
        .coef_wdata_rx      (coef_wdata_rx),
        .update_done_toggle (update_done_toggle),
        .update_chain       (update_chain)
    );

    iqc_coef_store u_coef_store (
        .clk                (clk_dp),
        .rst_n              (rst_run_n),
        .scan_en            (scan_en),
        .lock_req           (lock_req),
        .lock_grant         (lock_grant),
        .coef_we            (coef_we),
        .coef_waddr         (coef_waddr),
        .coef_wdata_tx      (coef_wdata_tx),
        .coef_wdata_rx      (coef_wdata_rx),
        .update_done_toggle (update_done_toggle),
        .update_chain       (update_chain),
        .hclk               (hclk_int),
        .hrst_n             (rst_h_n),
        .dp_reset_h_n       (rst_dp_h_n),
        .clear_valid        (clear_valid),
        .coef_valid         (coef_valid),
        .coef_rd_en         (coef_rd_en),
        .coef_rd_addr       (coef_rd_addr),
        .coef_rd_tx         (coef_rd_tx),
        .coef_rd_rx         (coef_rd_rx),
        .coef_rd_valid      (coef_rd_valid),
        .coef_ready         (coef_ready)
    );

endmodule
