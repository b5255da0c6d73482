// Mutant 93, step 2: while the capture unit is out of reset, a go never meets a set busy flag.
module capture_go (
    input wire checking,
    input wire rst_run_n,
    input wire capture_go,
    input wire capture_busy
);

always @(*) begin
    if (checking && rst_run_n) begin
        assert (!(capture_go && capture_busy));
    end
end

endmodule

bind capture_harness capture_go go (.*);
