// Register map, case formats and the loopback channel arithmetic
`timescale 1ns/1ps

package iqc_tb_pkg;

  // Register addresses
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_TONE_COUNT = 12'h008;
  localparam logic [11:0] ADDR_CHAIN_MASK = 12'h00C;
  localparam logic [11:0] ADDR_SETTLE_A = 12'h010;
  localparam logic [11:0] ADDR_SETTLE_B = 12'h014;
  localparam logic [11:0] ADDR_GUARD_A = 12'h018;
  localparam logic [11:0] ADDR_GUARD_B = 12'h01C;
  localparam logic [11:0] ADDR_COND_THRESH = 12'h020;
  localparam logic [11:0] ADDR_PIVOT_FLOOR = 12'h024;
  localparam logic [11:0] ADDR_COEF_VALID = 12'h028;
  localparam logic [11:0] ADDR_STROBES_MISSED = 12'h02C;
  localparam logic [11:0] ADDR_PERF0 = 12'h030;
  localparam logic [11:0] ADDR_PERF1 = 12'h034;
  localparam logic [11:0] ADDR_TONE = 12'h400;
  localparam logic [11:0] ADDR_RESULT = 12'h800;

  // CTRL bits
  localparam int CTRL_START = 0;
  localparam int CTRL_ABORT = 1;
  localparam int CTRL_RATE = 2;
  localparam int CTRL_IRQ_EN = 3;

  // STATUS bits
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_START_ERR = 2;
  localparam int ST_FIT_FAIL = 3;
  localparam int ST_DP_CLK_RUN = 4;
  localparam int ST_DP_RESET = 5;
  localparam int ST_RATE_APPLIED = 6;
  localparam int ST_ABORTED = 7;

  // AHB encodings
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  // Timing figures from the specification, in clk_dp cycles unless named
  localparam int L_TONE = 12;
  localparam int LB_DELAY = 6;
  localparam int LO_DELAY = 2;
  localparam int L_CAP = 3;
  localparam int TONE_DRAIN = 10;
  localparam int D_DECIDE = 1280;
  localparam int CAPTURE_LENGTH = 1024;
  localparam int TONE_STOP_MAX = 16;
  localparam int BRIDGE_WAIT_MAX = 40;
  localparam int RESULT_LATENCY_MAX = 3600;
  localparam int SET_READ_MAX = 3072;
  localparam real DP_RESET_MIN_NS = 32.0;
  localparam int HRESET_MIN_CYCLES = 8;

  // What the bench knows of a chain's coefficients
  localparam int CHAIN_UNKNOWN = 0;
  localparam int CHAIN_NOT_VALID = 1;
  localparam int CHAIN_VALID = 2;
  localparam int CHAIN_UPDATING = 3;

  // LO phase codes on rf_lo_phase
  localparam logic [1:0] LO_0 = 2'd0;
  localparam logic [1:0] LO_90 = 2'd1;
  localparam logic [1:0] LO_45 = 2'd2;

  // Results entry fields
  localparam int RES_VALID = 208;
  localparam int RES_THREE = 209;
  localparam int RES_DEFERRED = 210;

  function automatic logic signed [15:0] sat16(input longint value);
    if (value > 32767)
      return 16'sh7FFF;
    if (value < -32768)
      return 16'sh8000;
    return value[15:0];
  endfunction

  // Floor division by 2^shift for signed 64-bit values
  function automatic longint shift_floor(input longint value, input int shift);
    return value >>> shift;
  endfunction

  // Expected tone sample n of bin k at amplitude A from the unscaled CORDIC grid
  function automatic logic [31:0] tone_sample(input logic [31:0] grid_word, input logic [7:0] amplitude);
    longint cosine;
    longint sine;
    longint tone_i;
    longint tone_q;
    cosine = longint'($signed(grid_word[31:16]));
    sine = longint'($signed(grid_word[15:0]));
    tone_i = shift_floor(cosine * longint'(amplitude), 8);
    tone_q = shift_floor(sine * longint'(amplitude), 8);
    return {tone_i[15:0], tone_q[15:0]};
  endfunction

  // Loopback channel: y = x + btx*conj(x), LO rotation, w = z + brx*conj(z), gain
  function automatic logic [31:0] channel(input logic [31:0] sample, input logic [1:0] lo_phase,
                                          input logic [111:0] coefficients);
    longint x_re;
    longint x_im;
    longint btx_re;
    longint btx_im;
    longint brx_re;
    longint brx_im;
    longint gain;
    longint y_re;
    longint y_im;
    longint z_re;
    longint z_im;
    longint w_re;
    longint w_im;
    logic signed [15:0] out_re;
    logic signed [15:0] out_im;
    x_re = longint'($signed(sample[31:16]));
    x_im = longint'($signed(sample[15:0]));
    btx_re = longint'($signed(coefficients[111:96]));
    btx_im = longint'($signed(coefficients[95:80]));
    brx_re = longint'($signed(coefficients[79:64]));
    brx_im = longint'($signed(coefficients[63:48]));

    y_re = x_re + shift_floor(btx_re * x_re + btx_im * x_im, 15);
    y_im = x_im + shift_floor(btx_im * x_re - btx_re * x_im, 15);

    case (lo_phase)
      LO_90: begin
        z_re = -y_im;
        z_im = y_re;
        gain = longint'($signed(coefficients[31:16]));
      end
      LO_45: begin
        z_re = shift_floor((y_re - y_im) * 23170, 15);
        z_im = shift_floor((y_re + y_im) * 23170, 15);
        gain = longint'($signed(coefficients[15:0]));
      end
      default: begin
        z_re = y_re;
        z_im = y_im;
        gain = longint'($signed(coefficients[47:32]));
      end
    endcase

    w_re = z_re + shift_floor(brx_re * z_re + brx_im * z_im, 15);
    w_im = z_im + shift_floor(brx_im * z_re - brx_re * z_im, 15);

    out_re = sat16(shift_floor(w_re * gain, 15));
    out_im = sat16(shift_floor(w_im * gain, 15));
    return {out_re, out_im};
  endfunction

endpackage
