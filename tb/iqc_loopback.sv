// Front-end loopback channel: tone samples through the mixer model back to lb_data
`timescale 1ns/1ps

module iqc_loopback
  import iqc_tb_pkg::*;
(
  input  logic [31:0] tone_data,
  input  logic        tone_valid,
  input  logic [1:0]  rf_lo_phase,
  output logic [31:0] lb_data,
  output logic        lb_valid
);

  localparam int FIFO_DEPTH = 64;

  logic [111:0] channel_table [256];

  // Samples in flight with the cycle at which each may leave
  logic [31:0]  fifo_data [FIFO_DEPTH];
  longint       fifo_ready [FIFO_DEPTH];
  int           fifo_head;
  int           fifo_count;
  longint       cycle;

  // Stalls hold samples back by at most stall_lag_max cycles in all
  bit           stall_enable;
  int           stall_lag_max;
  int           stall_percent;
  int           stall_cycles;
  int           samples_sent;

  initial begin
    lb_data = 32'h0;
    lb_valid = 1'b0;
    fifo_head = 0;
    fifo_count = 0;
    cycle = 0;
    stall_enable = 0;
    stall_lag_max = 8;
    stall_percent = 5;
    stall_cycles = 0;
    samples_sent = 0;
  end

  task automatic load(input string case_dir);
    $readmemh({case_dir, "/channel.hex"}, channel_table);
  endtask

  task automatic configure_stalls(input bit enable, input int lag_max, input int percent);
    stall_enable = enable;
    stall_lag_max = lag_max;
    stall_percent = percent;
  endtask

  function automatic bit empty();
    return fifo_count == 0;
  endfunction

  // One clk_dp cycle, called just after the edge: takes the tone sample now on
  // the pins and drives the loopback sample for this cycle.
  task automatic step(input int chain, input int tone_index);
    int tail;
    bit stall;
    cycle++;

    if (tone_valid === 1'b1) begin
      if (fifo_count == FIFO_DEPTH) begin
        $display("ERROR %t loopback: FIFO overflow", $realtime);
      end else begin
        tail = (fifo_head + fifo_count) % FIFO_DEPTH;
        fifo_data[tail] = channel(tone_data, rf_lo_phase, channel_table[chain * 64 + tone_index]);
        fifo_ready[tail] = cycle + LB_DELAY;
        fifo_count++;
      end
    end

    stall = 1'b0;
    if (stall_enable && fifo_count > 0 && cycle - fifo_ready[fifo_head] < stall_lag_max)
      stall = $urandom_range(0, 99) < stall_percent;

    if (fifo_count > 0 && fifo_ready[fifo_head] <= cycle && !stall) begin
      lb_data <= fifo_data[fifo_head];
      lb_valid <= 1'b1;
      fifo_head = (fifo_head + 1) % FIFO_DEPTH;
      fifo_count--;
      samples_sent++;
    end else begin
      lb_data <= $urandom;
      lb_valid <= 1'b0;
      if (stall)
        stall_cycles++;
    end
  endtask

endmodule
