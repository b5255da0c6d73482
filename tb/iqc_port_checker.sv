// Output timing and known values: every output changes only on its own clock's rising edge
`timescale 1ns/1ps

module iqc_port_checker (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        hclk,
  input  logic [31:0] tone_data,
  input  logic        tone_valid,
  input  logic [1:0]  rf_chain,
  input  logic [1:0]  rf_lo_phase,
  input  logic        rf_lb_en,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  input  logic        irq,
  input  logic [45:0] coef_rd_tx,
  input  logic [45:0] coef_rd_rx,
  input  logic        coef_rd_valid,
  input  logic [3:0]  coef_ready,
  // Not judged: the RTL ties it low, the stitched netlist drives it from each chain's last flop.
  input  logic [15:0] scan_out,
  input  logic        allow_unknown_rdata,
  // Clock of the bench's clk_dp ticks, 0 for clk_a and 1 for clk_b
  input  int          active_rate,
  input  logic        enable,
  output int          changes_on_a,
  output int          changes_on_b
);

  localparam int REPORT_LIMIT = 10;

  realtime edge_a;
  realtime edge_b;
  realtime edge_h;
  int errors;

  initial begin
    edge_a = -1;
    edge_b = -1;
    edge_h = -1;
    errors = 0;
    changes_on_a = 0;
    changes_on_b = 0;
  end

  task automatic report(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %t ports: %s", $realtime, message);
  endtask

  always @(posedge clk_a)
    edge_a = $realtime;

  always @(posedge clk_b)
    edge_b = $realtime;

  always @(posedge hclk)
    edge_h = $realtime;

  // Datapath outputs: clk_dp runs from clk_a or clk_b, so each change sits on
  // a rising edge of one of them. A short clk_dp pulse shows up as a change
  // off those edges. Where both clocks rise in the same picosecond the ports
  // cannot tell them apart, so the change is counted for the clock that the
  // bench runs clk_dp on.
  always @(tone_data or tone_valid or rf_chain or rf_lo_phase or rf_lb_en) begin
    if (enable) begin
      if ($isunknown({tone_data, tone_valid, rf_chain, rf_lo_phase, rf_lb_en}))
        report("datapath output unknown");
      if ($realtime == edge_a && $realtime == edge_b) begin
        if (active_rate == 1)
          changes_on_b++;
        else
          changes_on_a++;
      end else if ($realtime == edge_a)
        changes_on_a++;
      else if ($realtime == edge_b)
        changes_on_b++;
      else
        report("datapath output changed off every clk_a and clk_b rising edge");
    end
  end

  always @(hreadyout or hresp or irq or coef_rd_tx or coef_rd_rx or coef_rd_valid or coef_ready) begin
    if (enable) begin
      if ($isunknown({hreadyout, hresp, irq, coef_rd_tx, coef_rd_rx, coef_rd_valid, coef_ready}))
        report("fabric output unknown");
      if ($realtime != edge_h)
        report("fabric output changed off an hclk rising edge");
    end
  end

  always @(hrdata) begin
    if (enable) begin
      if (!allow_unknown_rdata && $isunknown(hrdata))
        report("hrdata unknown");
      if ($realtime != edge_h)
        report("hrdata changed off an hclk rising edge");
    end
  end

  always @(posedge enable) begin
    if ($isunknown({tone_data, tone_valid, rf_chain, rf_lo_phase, rf_lb_en, hreadyout, hresp, hrdata, irq,
                    coef_rd_tx, coef_rd_rx, coef_rd_valid, coef_ready}))
      report("output unknown after reset");
  end

endmodule
