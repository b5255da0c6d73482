// Configured and idle with every clock running: switching activity for the idle power estimate
`timescale 1ns/100fs

module idle_power_tb;

`include "bench_common.svh"

localparam logic [11:0] SETTLE_A = 12'h010;
localparam logic [11:0] SETTLE_B = 12'h014;
localparam logic [11:0] GUARD_A = 12'h018;
localparam logic [11:0] GUARD_B = 12'h01C;
localparam logic [11:0] COND_THRESH = 12'h020;
localparam logic [11:0] PIVOT_FLOOR = 12'h024;
localparam logic [31:0] STATUS_IDLE = 32'h0000_0010;
localparam logic [31:0] STATUS_ARMED = 32'h0000_1011;
localparam int TONES = 8;
localparam int ARM_WAIT = 500;
localparam real SETTLE_NS = 60000.0;

real settle_ns;
real window_ns;
string vcd_file;
logic armed;

// Registers written, each with its value, for the read-back
logic [11:0] written_address [$];
logic [31:0] written_data [$];

task automatic configure(input logic [11:0] address, input logic [31:0] data);
    ahb_write(address, data);
    written_address.push_back(address);
    written_data.push_back(data);
endtask

// A failed run ends at once with a non-zero exit, so that no dump of a block in the wrong state is used.
task automatic stop_on_faults(input string figure);
    if (errors > 0) begin
        $display("VERDICT idle_power FAIL %s %0d", figure, int'(window_ns / `CLK_A_PERIOD_NS));
        $fatal(1, "idle_power: %0d faults", errors);
    end
endtask

// Outputs during the window, at every clk_dp edge
logic watching = 1'b0;
int window_edges = 0;
int tone_edges = 0;
int loopback_edges = 0;
int irq_edges = 0;

always @(posedge `CLK_DP) begin
    if (watching) begin
        window_edges++;
        if (tone_valid !== 1'b0) begin
            tone_edges++;
        end
        if (rf_lb_en !== 1'b0) begin
            loopback_edges++;
        end
        if (irq !== 1'b0) begin
            irq_edges++;
        end
    end
end

initial begin
    logic [31:0] params [0:15];
    logic [27:0] tones [0:63];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] expected_status;
    int read_back;
    int expected_edges;
    realtime window_start;

    // The 16-bit counters that run on after reset (the sequencer's latency counters, and the capture
    // unit's settle count from a random start) stop within 65,535 clk_dp cycles, 59.3 us at clk_a.
    // The sequencer's tone cycle counter runs on until 474 us, which +settle_ns=500000 also waits for.
    if (!$value$plusargs("settle_ns=%f", settle_ns)) begin
        settle_ns = SETTLE_NS;
    end
    if (!$value$plusargs("window_ns=%f", window_ns)) begin
        window_ns = 5000.0;
    end
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
        vcd_file = "idle_power.vcd";
    end
    // With +armed a run is started and its first tone waits for a strobe that never comes.
    armed = $test$plusargs("armed");
    expected_status = armed ? STATUS_ARMED : STATUS_IDLE;

    reset_both();
    for (int poll = 0; poll < 100; poll++) begin
        ahb_read(STATUS, status);
        if (status[5] === 1'b0) begin
            break;
        end
    end
    if (status[5] !== 1'b0) begin
        fault("STATUS.DP_RESET stays set after the resets");
    end

    // Tone table and parameters of the minimal case
    $readmemh("tests/cases/minimal/params.hex", params);
    $readmemh("tests/cases/minimal/tones.hex", tones);
    for (int entry = 0; entry < TONES; entry++) begin
        configure(TONE_BASE + 12'(4 * entry), {4'h0, tones[entry]});
    end
    configure(TONE_COUNT, params[0]);
    configure(CHAIN_MASK, params[1]);
    configure(SETTLE_A, params[2]);
    configure(SETTLE_B, params[3]);
    configure(GUARD_A, params[4]);
    configure(GUARD_B, params[5]);
    configure(COND_THRESH, params[6]);
    configure(PIVOT_FLOOR, params[7]);

    // Read-back of every register and entry written
    read_back = 0;
    foreach (written_address[index]) begin
        ahb_read(written_address[index], data);
        if (data !== written_data[index]) begin
            fault($sformatf("0x%03h reads %08h after a write of %08h", written_address[index], data,
                            written_data[index]));
        end else begin
            read_back++;
        end
    end
    $display("MEASURE registers_read_back %0d of %0d", read_back, written_address.size());

    if (armed) begin
        ahb_write(CTRL, CTRL_START);
        repeat (ARM_WAIT) @(posedge `CLK_DP);
    end
    ahb_read(STATUS, status);
    if (status !== expected_status) begin
        fault($sformatf("STATUS %08h before the window, expected %08h", status, expected_status));
    end
    stop_on_faults("none");

    // Settle, then the window, with no bus transfer, strobe or loopback sample
    #(settle_ns);
    window_start = $realtime;
    $dumpfile(vcd_file);
    $dumpvars(1, dut);
    watching = 1'b1;
    #(window_ns);
    watching = 1'b0;
    $dumpflush;
    $display("MEASURE state %s", armed ? "run_armed" : "no_run");
    $display("MEASURE window_start_ns %0.3f", window_start);
    $display("MEASURE window_end_ns %0.3f", $realtime);
    $display("MEASURE window_clk_dp_edges %0d", window_edges);

    if (tone_edges > 0) begin
        fault($sformatf("tone_valid not 0 at %0d clk_dp edges of the window", tone_edges));
    end
    if (loopback_edges > 0) begin
        fault($sformatf("rf_lb_en not 0 at %0d clk_dp edges of the window", loopback_edges));
    end
    if (irq_edges > 0) begin
        fault($sformatf("irq not 0 at %0d clk_dp edges of the window", irq_edges));
    end

    // The block is still as it was before the window
    ahb_read(STATUS, status);
    if (status !== expected_status) begin
        fault($sformatf("STATUS %08h after the window, expected %08h", status, expected_status));
    end
    ahb_read(TONE_COUNT, data);
    if (data !== params[0]) begin
        fault($sformatf("TONE_COUNT %08h after the window, written %08h", data, params[0]));
    end

    // clk_dp must run at clk_a through the whole window.
    expected_edges = int'(window_ns / `CLK_A_PERIOD_NS);
    if (window_edges < expected_edges - 1 || window_edges > expected_edges + 1) begin
        fault($sformatf("%0d clk_dp edges in the window, clk_a gives %0d", window_edges, expected_edges));
    end
    stop_on_faults($sformatf("%0d", window_edges));
    verdict("idle_power", $sformatf("%0d", window_edges), $sformatf("%0d", expected_edges), 1'b1);
end

endmodule
