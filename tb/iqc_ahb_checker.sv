// AHB-Lite protocol checks on the slave's responses and the master's drive
`timescale 1ns/1ps

module iqc_ahb_checker
  import iqc_tb_pkg::*;
(
  input logic        hclk,
  input logic        hresetn,
  input logic        hsel,
  input logic [11:0] haddr,
  input logic [1:0]  htrans,
  input logic        hwrite,
  input logic [2:0]  hsize,
  input logic [31:0] hwdata,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata,
  input logic        irq,
  input logic        allow_unknown_rdata,
  input logic        enable
);

  // Sampled after the master has driven the cycle
  localparam real SAMPLE_DELAY = 0.2;

  int errors;
  int transfers;
  int error_responses;
  int max_bridge_waits;

  // Data phase in progress
  logic        data_active;
  logic [11:0] data_addr;
  logic        data_write;
  logic        data_after_write;
  logic        data_after_error;
  int          data_waits;
  int          data_cycles;
  logic [31:0] data_wdata;

  // Previous cycle
  logic        last_valid;
  logic        last_hreadyout;
  logic        last_hresp;
  logic        last_hsel;
  logic [1:0]  last_htrans;
  logic [11:0] last_haddr;
  logic        last_hwrite;
  logic [2:0]  last_hsize;
  logic        last_hresetn;

  initial begin
    errors = 0;
    transfers = 0;
    error_responses = 0;
    max_bridge_waits = 0;
    data_active = 1'b0;
    last_valid = 1'b0;
    data_cycles = 0;
  end

  function automatic bit is_bridge(input logic [11:0] addr);
    return addr >= ADDR_TONE || addr == ADDR_PERF0 || addr == ADDR_PERF1;
  endfunction

  task automatic report(input string message);
    errors++;
    $display("ERROR %t ahb: %s", $realtime, message);
  endtask

  always @(posedge hclk) begin
    #(SAMPLE_DELAY);
    if (enable) begin
      check_cycle();
    end else begin
      data_active = 1'b0;
      last_valid = 1'b0;
    end
  end

  task automatic check_cycle();
    logic accepted;
    logic completed_write_okay;
    logic completed_write_error;

    // Response lines are never unknown
    if ($isunknown({hreadyout, hresp, irq}))
      report($sformatf("hreadyout/hresp/irq unknown (%b %b %b)", hreadyout, hresp, irq));
    if (hready !== hreadyout)
      report("bus hready differs from hreadyout");

    // In reset the slave shows a ready OKAY after the first reset edge
    if (!hresetn) begin
      if (last_valid && !last_hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0))
        report("slave not idle OKAY while hresetn is low");
      data_active = 1'b0;
      save_cycle();
      return;
    end

    // Two-cycle ERROR response
    if (last_valid && last_hresetn && last_hresp === 1'b1 && last_hreadyout === 1'b0) begin
      if (!(hresp === 1'b1 && hreadyout === 1'b1))
        report("ERROR response without its second cycle");
    end
    if (hresp === 1'b1 && hreadyout === 1'b1) begin
      if (!(last_valid && last_hresp === 1'b1 && last_hreadyout === 1'b0))
        report("ERROR response without its first cycle");
    end

    // Master holds a pending transfer and its write data through wait states
    if (last_valid && last_hresetn && last_hreadyout === 1'b0) begin
      if (last_hsel && last_htrans == HTRANS_NONSEQ &&
          (hsel !== last_hsel || htrans !== last_htrans || haddr !== last_haddr ||
           hwrite !== last_hwrite || hsize !== last_hsize))
        report("master changed a pending address phase during a wait state");
      if (data_active && data_write && hwdata !== data_wdata)
        report("master changed hwdata during a wait state");
    end

    // Data phase response of this cycle
    completed_write_okay = 1'b0;
    completed_write_error = 1'b0;
    if (!data_active) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        report($sformatf("response %b/%b outside a transfer (IDLE needs a zero-wait OKAY)", hreadyout, hresp));
    end else begin
      if (data_write && data_cycles == 0)
        data_wdata = hwdata;
      data_cycles++;
      if (hreadyout === 1'b0 && hresp === 1'b0)
        data_waits++;
      if (hreadyout === 1'b1) begin
        transfers++;
        finish_transfer();
        completed_write_okay = data_write && hresp === 1'b0;
        completed_write_error = data_write && hresp === 1'b1;
      end
    end

    // Address phase accepted at the coming edge
    accepted = hreadyout === 1'b1 && hsel === 1'b1 && htrans === HTRANS_NONSEQ;
    if (hreadyout === 1'b1) begin
      data_active = accepted;
      if (accepted) begin
        data_after_write = completed_write_okay;
        data_after_error = completed_write_error;
        data_addr = haddr;
        data_write = hwrite;
        data_waits = 0;
        data_cycles = 0;
      end
    end
    save_cycle();
  endtask

  // Wait-state rules: a register transfer waits exactly once when its address
  // phase met an OKAY write's data phase, and never otherwise; a table transfer
  // ends within the bridge bound.
  task automatic finish_transfer();
    int expected;
    if (!data_write && hresp === 1'b0 && !allow_unknown_rdata && $isunknown(hrdata))
      report($sformatf("read of %h returned unknown data %h", data_addr, hrdata));
    if (hresp === 1'b1)
      error_responses++;

    expected = data_after_write ? 1 : 0;
    if (is_bridge(data_addr)) begin
      if (data_waits > max_bridge_waits)
        max_bridge_waits = data_waits;
      if (data_waits > BRIDGE_WAIT_MAX + expected)
        report($sformatf("table access %h: %0d wait states, bound %0d", data_addr, data_waits, BRIDGE_WAIT_MAX + expected));
    end else if (data_after_error) begin
      if (data_waits > 1)
        report($sformatf("access %h after a refused write: %0d wait states", data_addr, data_waits));
    end else if (data_waits != expected) begin
      report($sformatf("access %h: %0d wait states, %0d expected", data_addr, data_waits, expected));
    end
  endtask

  task automatic save_cycle();
    last_valid = 1'b1;
    last_hreadyout = hreadyout;
    last_hresp = hresp;
    last_hsel = hsel;
    last_htrans = htrans;
    last_haddr = haddr;
    last_hwrite = hwrite;
    last_hsize = hsize;
    last_hresetn = hresetn;
  endtask

endmodule
