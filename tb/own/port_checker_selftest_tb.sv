// Port checker's clock attribution where clk_a and clk_b rising edges meet
`timescale 1ns/1ps

module port_checker_selftest_tb;

// The grade's half periods in whole picoseconds. With an odd clk_b offset every
// 407th clk_b rising edge falls on a clk_a rising edge, every 551.892 ns.
localparam int A_HALF_PS = 407;
localparam int B_HALF_PS = 678;
localparam int B_OFFSET_PS = 103;
localparam int SHARED_MIN = 2;
localparam int CHANGES_B = 1000;
localparam int CHANGES_A = 1500;

logic        clk_a = 1'b0;
logic        clk_b = 1'b0;
logic        hclk = 1'b0;
logic [31:0] tone_data = 32'h0;
logic        tone_valid = 1'b0;
logic [1:0]  rf_chain = 2'd0;
logic [1:0]  rf_lo_phase = 2'd0;
logic        rf_lb_en = 1'b0;
logic        enable = 1'b0;
int          active_rate = 0;
int          changes_on_a;
int          changes_on_b;

iqc_port_checker u_checker (
    .clk_a               (clk_a),
    .clk_b               (clk_b),
    .hclk                (hclk),
    .tone_data           (tone_data),
    .tone_valid          (tone_valid),
    .rf_chain            (rf_chain),
    .rf_lo_phase         (rf_lo_phase),
    .rf_lb_en            (rf_lb_en),
    .hreadyout           (1'b1),
    .hresp               (1'b0),
    .hrdata              (32'h0),
    .irq                 (1'b0),
    .coef_rd_tx          (46'h0),
    .coef_rd_rx          (46'h0),
    .coef_rd_valid       (1'b0),
    .coef_ready          (4'h0),
    .scan_out            (16'h0),
    .allow_unknown_rdata (1'b0),
`ifndef CHECKER_WITHOUT_RATE
    .active_rate         (active_rate),
`endif
    .enable              (enable),
    .changes_on_a        (changes_on_a),
    .changes_on_b        (changes_on_b)
);

// Clocks as the top-level bench starts them
initial begin
    forever begin
        #(A_HALF_PS / 1000.0);
        clk_a = ~clk_a;
    end
end

initial begin
    #(B_OFFSET_PS / 1000.0);
    forever begin
        #(B_HALF_PS / 1000.0);
        clk_b = ~clk_b;
    end
end

// The cast rounds to the nearest picosecond
function automatic longint now_ps();
    return longint'($realtime * 1000.0);
endfunction

// Whether clk_a and clk_b both rise in this picosecond
function automatic bit shared_now();
    return (now_ps() - A_HALF_PS) % (2 * A_HALF_PS) == 0 &&
           (now_ps() - B_OFFSET_PS - B_HALF_PS) % (2 * B_HALF_PS) == 0;
endfunction

task automatic wait_edge(input int clock);
    if (clock == 0) begin
        @(posedge clk_a);
    end else begin
        @(posedge clk_b);
    end
endtask

// One datapath output changes on the edge just passed, a different one each time,
// as the design's flops change them after the edge
int change_count = 0;

task automatic change_output();
    case (change_count % 5)
        0: tone_data <= tone_data + 32'h1;
        1: tone_valid <= ~tone_valid;
        2: rf_chain <= rf_chain + 2'd1;
        3: rf_lo_phase <= rf_lo_phase + 2'd1;
        default: rf_lb_en <= ~rf_lb_en;
    endcase
    change_count++;
endtask

// Case bookkeeping. The tone monitor reports a change counted for the other
// clock during a tone, which is what each case judges.
string only_case;
int    cases_run = 0;
int    wrong = 0;
int    start_count [2];
int    start_errors;

function automatic bit selected(input string name);
    return only_case == "" || only_case == name;
endfunction

task automatic case_start(input int dp_clock);
    repeat (4) @(posedge clk_a);
    active_rate = dp_clock;
    start_count[0] = changes_on_a;
    start_count[1] = changes_on_b;
    start_errors = u_checker.errors;
endtask

task automatic case_end(input string name, input string what, input int tone_clock, input int changes,
                        input int shared, input int shared_min, input bit report_expected);
    int counted [2];
    int checker_reports;
    bit tone_report;
    bit good;

    repeat (2) @(posedge clk_a);
    counted[0] = changes_on_a - start_count[0];
    counted[1] = changes_on_b - start_count[1];
    checker_reports = u_checker.errors - start_errors;
    tone_report = counted[1 - tone_clock] != 0;
    good = checker_reports == 0 && shared >= shared_min && tone_report == report_expected &&
           counted[0] + counted[1] == changes;
    if (!report_expected) begin
        good = good && counted[tone_clock] == changes;
    end
    cases_run++;
    if (!good) begin
        wrong++;
    end
    $display("MEASURE case %s (%s): %0d changes, %0d at shared edges, counted clk_a %0d clk_b %0d, tone on %s %s, checker reports %0d: %s",
             name, what, changes, shared, counted[0], counted[1], tone_clock == 0 ? "clk_a" : "clk_b",
             tone_report ? "reports" : "quiet", checker_reports, good ? "as expected" : "WRONG");
endtask

// Good input: a change on every edge of the clk_dp clock, shared edges included
task automatic good_case(input string name, input int clock, input int changes);
    int shared;

    if (!selected(name)) begin
        return;
    end
    case_start(clock);
    shared = 0;
    repeat (changes) begin
        wait_edge(clock);
        shared += shared_now();
        change_output();
    end
    case_end(name, "every edge of the clk_dp clock", clock, changes, shared, SHARED_MIN, 1'b0);
endtask

// Bad input: during a clk_b tone on clk_b, a change on a clk_a edge that clk_b does not share
task automatic unshared_other_case();
    if (!selected("unshared_other")) begin
        return;
    end
    case_start(1);
    do begin
        wait_edge(0);
    end while (shared_now());
    change_output();
    case_end("unshared_other", "clk_a change at an unshared edge, clk_dp on clk_b", 1, 1, 0, 0, 1'b1);
endtask

// Bad input: during a tone on one clock with clk_dp on the other, a change at a
// shared edge, which belongs to the clk_dp clock
task automatic shared_case(input string name, input int tone_clock);
    if (!selected(name)) begin
        return;
    end
    case_start(1 - tone_clock);
    do begin
        wait_edge(0);
    end while (!shared_now());
    change_output();
    case_end(name, "change at a shared edge, clk_dp on the other clock", tone_clock, 1, 1, 1, 1'b1);
endtask

initial begin
    if (!$value$plusargs("case=%s", only_case)) begin
        only_case = "";
    end
    repeat (4) @(posedge clk_a);
    enable = 1'b1;

    good_case("good_b", 1, CHANGES_B);
    good_case("good_a", 0, CHANGES_A);
    unshared_other_case();
    shared_case("shared_tone_a", 0);
    shared_case("shared_tone_b", 1);

    if (cases_run == 0) begin
        $display("no case named %s", only_case);
        $display("VERDICT port_checker_selftest FAIL none 0");
        $fatal(1, "port checker self-test: FAIL");
    end
    $display("VERDICT port_checker_selftest %s %0d 0", wrong == 0 ? "PASS" : "FAIL", wrong);
    if (wrong != 0) begin
        $fatal(1, "port checker self-test: FAIL, %0d of %0d cases wrong", wrong, cases_run);
    end
    $display("port checker self-test: PASS, %0d cases", cases_run);
    $finish;
end

endmodule
