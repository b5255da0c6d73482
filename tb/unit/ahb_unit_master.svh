// AHB-Lite master for the unit benches: a list of address phases, pipelined as the bus allows
localparam MAXT = 64;
reg        l_valid [0:MAXT-1];
reg        l_write [0:MAXT-1];
reg [11:0] l_addr  [0:MAXT-1];
reg [31:0] l_wdata [0:MAXT-1];
reg [2:0]  l_size  [0:MAXT-1];
reg        r_resp  [0:MAXT-1];
reg [31:0] r_rdata [0:MAXT-1];
integer    r_waits [0:MAXT-1];
integer    l_count;
integer    errors = 0;

task clear_list;
    l_count = 0;
endtask

task add(input v, input w, input [11:0] a, input [31:0] d);
begin
    l_valid[l_count] = v;
    l_write[l_count] = w;
    l_addr[l_count] = a;
    l_wdata[l_count] = d;
    l_size[l_count] = 3'd2;
    l_count = l_count + 1;
end
endtask

task run_list;
    integer addr_i;
    integer data_i;
    integer waits;
    reg ready_now;
    reg resp_now;
    reg [31:0] rdata_now;
    integer guard;
begin
    addr_i = 0;
    data_i = -1;
    waits = 0;
    guard = 0;
    @(posedge hclk);
    #1;
    hsel = l_valid[0];
    htrans = l_valid[0] ? 2'b10 : 2'b00;
    hwrite = l_write[0];
    haddr = l_addr[0];
    hsize = l_size[0];
    while ((addr_i < l_count || data_i >= 0) && guard < 400) begin
        @(negedge hclk);
        ready_now = hreadyout;
        resp_now = hresp;
        rdata_now = hrdata;
        @(posedge hclk);
        #1;
        guard = guard + 1;
        if (ready_now) begin
            if (data_i >= 0) begin
                r_resp[data_i] = resp_now;
                r_rdata[data_i] = rdata_now;
                r_waits[data_i] = waits;
            end
            data_i = -1;
            if (addr_i < l_count && l_valid[addr_i]) data_i = addr_i;
            if (data_i >= 0) hwdata = l_wdata[data_i];
            waits = 0;
            addr_i = addr_i + 1;
            if (addr_i < l_count) begin
                hsel = l_valid[addr_i];
                htrans = l_valid[addr_i] ? 2'b10 : 2'b00;
                hwrite = l_write[addr_i];
                haddr = l_addr[addr_i];
                hsize = l_size[addr_i];
            end else begin
                hsel = 0;
                htrans = 0;
                hwrite = 0;
            end
        end else begin
            waits = waits + 1;
        end
    end
    if (guard >= 400) begin
        $display("FAIL list did not finish");
        errors = errors + 1;
    end
end
endtask

task expect_response(input integer i, input resp, input integer waits, input string what);
begin
    if (r_resp[i] !== resp || r_waits[i] != waits) begin
        $display("FAIL %s: resp %0d waits %0d, expected resp %0d waits %0d", what, r_resp[i], r_waits[i], resp, waits);
        errors = errors + 1;
    end
end
endtask

task expect_data(input integer i, input [31:0] mask, input [31:0] value, input string what);
begin
    if ((r_rdata[i] & mask) !== value) begin
        $display("FAIL %s: data %h, expected %h under %h", what, r_rdata[i], value, mask);
        errors = errors + 1;
    end
end
endtask

// single transfers with idle around
task wr(input [11:0] a, input [31:0] d, output resp, output integer waits);
begin
    clear_list;
    add(1, 1, a, d);
    add(0, 0, 0, 0);
    run_list;
    resp = r_resp[0];
    waits = r_waits[0];
end
endtask

task rd(input [11:0] a, output [31:0] d, output resp, output integer waits);
begin
    clear_list;
    add(1, 0, a, 0);
    add(0, 0, 0, 0);
    run_list;
    d = r_rdata[0];
    resp = r_resp[0];
    waits = r_waits[0];
end
endtask

task check(input cond, input string what);
begin
    if (!cond) begin
        $display("FAIL %s", what);
        errors = errors + 1;
    end
end
endtask

