// AHB-Lite master with single and pipelined transfers
`timescale 1ns/1ps

module iqc_ahb_master
  import iqc_tb_pkg::*;
(
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  // The tasks run in the bench's test class. A simulator may not re-evaluate
  // the design's combinational inputs after a write from there, so the pins
  // follow these variables from a process of this module, 1 ps later.
  logic        drive_hsel;
  logic [11:0] drive_haddr;
  logic [1:0]  drive_htrans;
  logic        drive_hwrite;
  logic [2:0]  drive_hsize;
  logic [31:0] drive_hwdata;

  always @(drive_hsel or drive_haddr or drive_htrans or drive_hwrite or drive_hsize or drive_hwdata) begin
    #(0.001);
    hsel = drive_hsel;
    haddr = drive_haddr;
    htrans = drive_htrans;
    hwrite = drive_hwrite;
    hsize = drive_hsize;
    hwdata = drive_hwdata;
  end

  // Response codes of a finished transfer
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_RESET = 2;
  localparam int RESP_TIMEOUT = 3;

  // Inputs change this long after the hclk edge
  localparam real DRIVE_DELAY = 0.1;
  localparam int SEQUENCE_MAX = 64;
  localparam int DATA_PHASE_LIMIT = 200;

  logic [11:0] sequence_addr [SEQUENCE_MAX];
  logic        sequence_write [SEQUENCE_MAX];
  logic [2:0]  sequence_size [SEQUENCE_MAX];
  logic [31:0] sequence_wdata [SEQUENCE_MAX];
  logic [31:0] sequence_rdata [SEQUENCE_MAX];
  int          sequence_resp [SEQUENCE_MAX];
  int          sequence_waits [SEQUENCE_MAX];
  realtime     sequence_accept [SEQUENCE_MAX];
  int          sequence_count;

  // Set while a transfer may read a table entry that was never written
  logic        allow_unknown_rdata;

  // One user of the bus at a time
  bit owned;

  // Last hclk edge and the period before it
  realtime last_edge;
  realtime cycle_time;

  initial begin
    drive_hsel = 1'b0;
    drive_haddr = 12'h000;
    drive_htrans = HTRANS_IDLE;
    drive_hwrite = 1'b0;
    drive_hsize = HSIZE_WORD;
    drive_hwdata = 32'h0;
    hsel = 1'b0;
    haddr = 12'h000;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = HSIZE_WORD;
    hwdata = 32'h0;
    allow_unknown_rdata = 1'b0;
    sequence_count = 0;
    owned = 0;
    last_edge = 0;
    cycle_time = 0;
  end

  task automatic acquire();
    while (owned)
      @(posedge hclk);
    owned = 1;
  endtask

  task automatic release_bus();
    owned = 0;
  endtask

  // hclk period, from the last two edges
  always @(posedge hclk) begin
    if (last_edge > 0)
      cycle_time = $realtime - last_edge;
    last_edge = $realtime;
  end

  task automatic tick();
    @(posedge hclk);
    #(DRIVE_DELAY);
  endtask

  // Idle cycles vary between deselected and selected IDLE
  task automatic drive_idle();
    drive_hsel = 1'($urandom_range(0, 1));
    drive_htrans = HTRANS_IDLE;
    drive_haddr = 12'($urandom);
    drive_hwrite = 1'($urandom_range(0, 1));
    drive_hsize = HSIZE_WORD;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      tick();
      drive_idle();
    end
  endtask

  task automatic clear_sequence();
    sequence_count = 0;
  endtask

  task automatic add(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                     input logic [2:0] size = HSIZE_WORD);
    sequence_addr[sequence_count] = addr;
    sequence_write[sequence_count] = write;
    sequence_size[sequence_count] = size;
    sequence_wdata[sequence_count] = wdata;
    sequence_resp[sequence_count] = RESP_TIMEOUT;
    sequence_rdata[sequence_count] = 32'h0;
    sequence_waits[sequence_count] = 0;
    sequence_accept[sequence_count] = 0;
    sequence_count++;
  endtask

  // Runs the queued transfers back to back: each address phase overlaps the
  // previous data phase. Starts on the next cycle and ends with the bus idle.
  task automatic run_sequence();
    int next_issue;
    int address_index;
    int data_index;
    int data_cycles;
    logic ready_now;
    logic resp_now;
    logic [31:0] rdata_now;

    next_issue = 0;
    address_index = -1;
    data_index = -1;
    data_cycles = 0;
    while (next_issue < sequence_count || address_index >= 0 || data_index >= 0) begin
      tick();

      // A reset ends every transfer in flight
      if (!hresetn) begin
        if (address_index >= 0)
          sequence_resp[address_index] = RESP_RESET;
        if (data_index >= 0)
          sequence_resp[data_index] = RESP_RESET;
        for (int i = next_issue; i < sequence_count; i++)
          sequence_resp[i] = RESP_RESET;
        drive_idle();
        return;
      end

      // Address phase for this cycle
      if (address_index < 0 && next_issue < sequence_count) begin
        address_index = next_issue;
        next_issue++;
        drive_hsel = 1'b1;
        drive_htrans = HTRANS_NONSEQ;
        drive_haddr = sequence_addr[address_index];
        drive_hwrite = sequence_write[address_index];
        drive_hsize = sequence_size[address_index];
      end else if (address_index < 0) begin
        drive_idle();
      end

      // Write data for the data phase in progress
      if (data_index >= 0 && sequence_write[data_index] && data_cycles == 0)
        drive_hwdata = sequence_wdata[data_index];

      ready_now = hready;
      resp_now = hresp;
      rdata_now = hrdata;

      if (data_index >= 0) begin
        data_cycles++;
        if (ready_now === 1'b0 && resp_now === 1'b0)
          sequence_waits[data_index]++;
        if (ready_now === 1'b1) begin
          sequence_resp[data_index] = resp_now ? RESP_ERROR : RESP_OKAY;
          sequence_rdata[data_index] = rdata_now;
          data_index = -1;
          data_cycles = 0;
        end else if (data_cycles > DATA_PHASE_LIMIT) begin
          sequence_resp[data_index] = RESP_TIMEOUT;
          tick();
          drive_idle();
          return;
        end
      end

      // The address phase ends at the next edge
      if (ready_now === 1'b1 && address_index >= 0) begin
        sequence_accept[address_index] = $realtime - DRIVE_DELAY + cycle_time;
        data_index = address_index;
        address_index = -1;
        data_cycles = 0;
      end
    end
    drive_idle();
  endtask

  // Single transfers
  task automatic transfer(input logic [11:0] addr, input logic write, input logic [31:0] wdata,
                          output logic [31:0] rdata, output int resp, output int waits,
                          input logic [2:0] size = HSIZE_WORD);
    clear_sequence();
    add(addr, write, wdata, size);
    run_sequence();
    rdata = sequence_rdata[0];
    resp = sequence_resp[0];
    waits = sequence_waits[0];
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] wdata, output int resp);
    logic [31:0] unused_rdata;
    int waits;
    transfer(addr, 1'b1, wdata, unused_rdata, resp, waits);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] rdata, output int resp);
    int waits;
    transfer(addr, 1'b0, 32'h0, rdata, resp, waits);
  endtask

endmodule
