// Coefficient read port: single reads, tap streams across an update, response checks
`timescale 1ns/1ps

module iqc_coef_reader
  import iqc_tb_pkg::*;
(
  input  logic        hclk,
  output logic        coef_rd_en,
  output logic [4:0]  coef_rd_addr,
  input  logic [45:0] coef_rd_tx,
  input  logic [45:0] coef_rd_rx,
  input  logic        coef_rd_valid,
  input  logic [3:0]  coef_ready
);

  localparam real DRIVE_DELAY = 0.1;
  // Request driven in cycle c is answered in cycle c + 3: pin register, macro, output register
  localparam int RESPONSE_CYCLES = 3;
  localparam int REPORT_LIMIT = 10;

  int          chain_state [4];
  logic [45:0] expected_tx [4][8];
  logic [45:0] expected_rx [4][8];
  logic [45:0] new_tx [4][8];
  logic [45:0] new_rx [4][8];
  bit          ready_check;

  // Requests in flight, by cycle
  bit          request_valid [RESPONSE_CYCLES + 1];
  logic [4:0]  request_addr [RESPONSE_CYCLES + 1];
  logic [3:0]  request_ready [RESPONSE_CYCLES + 1];

  // Single read hand-off
  bit          single_pending;
  logic [4:0]  single_addr;
  bit          single_done;
  logic        single_valid;
  logic [45:0] single_tx;
  logic [45:0] single_rx;

  // Tap stream
  bit          stream_on;
  int          stream_chain;
  int          stream_tap;

  // Update observation on the streamed chain
  longint      cycle;
  longint      ready_fall_cycle;
  bit          seen_new;
  bit          old_valid;
  int          window_class [8];
  bit          window_valid [8];
  int          window_fill;
  int          bursts_old;
  int          bursts_new;
  int          bursts_not_ready;
  int          reads_not_ready;
  longint      last_old_cycle;
  longint      first_new_cycle;
  int          errors;

  initial begin
    coef_rd_en = 1'b0;
    coef_rd_addr = 5'd0;
    for (int c = 0; c < 4; c++)
      chain_state[c] = CHAIN_NOT_VALID;
    for (int i = 0; i <= RESPONSE_CYCLES; i++)
      request_valid[i] = 0;
    ready_check = 0;
    single_pending = 0;
    single_done = 0;
    stream_on = 0;
    cycle = 0;
    errors = 0;
    ready_fall_cycle = -1;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %t coef: %s", $realtime, message);
  endtask

  task automatic set_valid(input int chain, input logic [91:0] words [8]);
    for (int t = 0; t < 8; t++) begin
      expected_tx[chain][t] = words[t][91:46];
      expected_rx[chain][t] = words[t][45:0];
    end
    chain_state[chain] = CHAIN_VALID;
  endtask

  task automatic set_state(input int chain, input int state);
    chain_state[chain] = state;
  endtask

  // The chain moves from its current coefficients to these
  task automatic expect_update(input int chain, input logic [91:0] words [8]);
    for (int t = 0; t < 8; t++) begin
      new_tx[chain][t] = words[t][91:46];
      new_rx[chain][t] = words[t][45:0];
    end
    old_valid = chain_state[chain] == CHAIN_VALID;
    chain_state[chain] = CHAIN_UPDATING;
    seen_new = 0;
    window_fill = 0;
    bursts_old = 0;
    bursts_new = 0;
    bursts_not_ready = 0;
    reads_not_ready = 0;
    last_old_cycle = -1;
    first_new_cycle = -1;
    ready_fall_cycle = -1;
  endtask

  task automatic finish_update(input int chain);
    for (int t = 0; t < 8; t++) begin
      expected_tx[chain][t] = new_tx[chain][t];
      expected_rx[chain][t] = new_rx[chain][t];
    end
    chain_state[chain] = CHAIN_VALID;
  endtask

  task automatic start_stream(input int chain, input int first_tap);
    stream_chain = chain;
    stream_tap = first_tap;
    stream_on = 1;
  endtask

  task automatic stop_stream();
    stream_on = 0;
    repeat (RESPONSE_CYCLES + 1)
      @(posedge hclk);
  endtask

  task automatic read(input logic [4:0] addr, output logic valid, output logic [45:0] tx, output logic [45:0] rx);
    while (single_pending || stream_on)
      @(posedge hclk);
    single_addr = addr;
    single_done = 0;
    single_pending = 1;
    while (!single_done)
      @(posedge hclk);
    valid = single_valid;
    tx = single_tx;
    rx = single_rx;
  endtask

  always @(posedge hclk) begin
    #(DRIVE_DELAY);
    cycle++;
    for (int i = RESPONSE_CYCLES; i > 0; i--) begin
      request_valid[i] = request_valid[i - 1];
      request_addr[i] = request_addr[i - 1];
      request_ready[i] = request_ready[i - 1];
    end
    request_ready[1] = coef_ready;
    check_response();
    if (stream_on) begin
      request_valid[0] = 1;
      request_addr[0] = {stream_chain[1:0], stream_tap[2:0]};
      stream_tap = (stream_tap + 1) % 8;
    end else if (single_pending) begin
      request_valid[0] = 1;
      request_addr[0] = single_addr;
      single_pending = 0;
    end else begin
      request_valid[0] = 0;
      request_addr[0] = 5'($urandom);
    end
    coef_rd_en = request_valid[0];
    coef_rd_addr = request_addr[0];
    check_ready();
  end

  always @(negedge coef_ready[0] or negedge coef_ready[1] or negedge coef_ready[2] or negedge coef_ready[3]) begin
    if (stream_on && coef_ready[stream_chain] === 1'b0 && ready_fall_cycle < 0)
      ready_fall_cycle = cycle;
  end

  task automatic check_ready();
    for (int c = 0; c < 4; c++) begin
      if (!ready_check)
        continue;
      if (chain_state[c] == CHAIN_VALID && coef_ready[c] !== 1'b1)
        report($sformatf("coef_ready[%0d] low for a valid chain", c));
      if (chain_state[c] == CHAIN_NOT_VALID && coef_ready[c] !== 1'b0)
        report($sformatf("coef_ready[%0d] high for a chain without coefficients", c));
    end
  endtask

  // Response to the request driven RESPONSE_CYCLES cycles ago
  task automatic check_response();
    int chain;
    int tap;
    int state;
    bit is_old;
    bit is_new;

    if ($isunknown({coef_rd_valid, coef_ready}))
      report("coef_rd_valid or coef_ready unknown");
    if (!request_valid[RESPONSE_CYCLES]) begin
      if (coef_rd_valid !== 1'b0)
        report("coef_rd_valid high without a request");
      return;
    end

    chain = request_addr[RESPONSE_CYCLES][4:3];
    tap = request_addr[RESPONSE_CYCLES][2:0];
    state = chain_state[chain];
    if (!stream_on || chain != stream_chain) begin
      single_valid = coef_rd_valid;
      single_tx = coef_rd_tx;
      single_rx = coef_rd_rx;
      single_done = 1;
    end

    if (coef_rd_valid === 1'b0) begin
      if (coef_rd_tx !== 46'h0 || coef_rd_rx !== 46'h0)
        report($sformatf("not-ready read of %h returned data %h %h", request_addr[RESPONSE_CYCLES], coef_rd_tx, coef_rd_rx));
      if (state == CHAIN_VALID && ready_check)
        report($sformatf("read of %h not valid for a valid chain", request_addr[RESPONSE_CYCLES]));
      if (state == CHAIN_UPDATING)
        note_window(0, 0);
      return;
    end

    if ($isunknown({coef_rd_tx, coef_rd_rx}))
      report($sformatf("read of %h returned unknown data", request_addr[RESPONSE_CYCLES]));
    case (state)
      CHAIN_NOT_VALID:
        report($sformatf("read of %h valid for a chain without coefficients", request_addr[RESPONSE_CYCLES]));
      CHAIN_VALID: begin
        if (coef_rd_tx !== expected_tx[chain][tap] || coef_rd_rx !== expected_rx[chain][tap])
          report($sformatf("chain %0d tap %0d: tx %h rx %h, expected tx %h rx %h", chain, tap,
                           coef_rd_tx, coef_rd_rx, expected_tx[chain][tap], expected_rx[chain][tap]));
      end
      CHAIN_UPDATING: begin
        is_old = old_valid && coef_rd_tx === expected_tx[chain][tap] && coef_rd_rx === expected_rx[chain][tap];
        is_new = coef_rd_tx === new_tx[chain][tap] && coef_rd_rx === new_rx[chain][tap];
        if (!is_old && !is_new) begin
          report($sformatf("chain %0d tap %0d during its update: tx %h rx %h is neither old nor new",
                           chain, tap, coef_rd_tx, coef_rd_rx));
        end else if (is_new && !is_old) begin
          seen_new = 1;
          if (first_new_cycle < 0)
            first_new_cycle = cycle;
        end else if (is_old && !is_new) begin
          last_old_cycle = cycle;
          if (seen_new)
            report($sformatf("chain %0d tap %0d read old coefficients after new ones", chain, tap));
        end
        note_window(1, is_new && !is_old ? 2 : (is_old && !is_new ? 1 : 3));
      end
      default: ;
    endcase
  endtask

  // Every eight consecutive reads of the streamed chain form a burst: all
  // valid reads of one burst come from one side of the update.
  task automatic note_window(input bit valid, input int value_class);
    bit any_old;
    bit any_new;
    bit all_valid;
    for (int i = 7; i > 0; i--) begin
      window_valid[i] = window_valid[i - 1];
      window_class[i] = window_class[i - 1];
    end
    window_valid[0] = valid;
    window_class[0] = value_class;
    if (!valid)
      reads_not_ready++;
    if (window_fill < 8)
      window_fill++;
    if (window_fill < 8)
      return;
    any_old = 0;
    any_new = 0;
    all_valid = 1;
    for (int i = 0; i < 8; i++) begin
      all_valid &= window_valid[i];
      any_old |= window_valid[i] && window_class[i] == 1;
      any_new |= window_valid[i] && window_class[i] == 2;
    end
    if (any_old && any_new)
      report("a burst of eight reads mixes old and new coefficients");
    if (request_addr[RESPONSE_CYCLES][2:0] == 3'd7) begin
      if (!all_valid)
        bursts_not_ready++;
      else if (any_new)
        bursts_new++;
      else
        bursts_old++;
    end
  endtask

endmodule
