// clk_dp high and low phases from the release of dp_rst_n, each held to LIMIT_NS. A high phase
// tells the rate (RATE_SPLIT_NS), and the bench's clock_rate_changed() hears of each change.
realtime last_change = -1;
real min_high = 1.0e9;
real min_low = 1.0e9;
real longest_low = 0.0;
int phases = 0;
int rate_seen = -1;

always @(`CLK_DP) begin
    real width;
    int rate;

    if (dp_rst_released > 0) begin
        if ($isunknown(`CLK_DP)) begin
            fault("clk_dp is unknown");
            last_change = -1;
        end else begin
            if (last_change >= 0) begin
                width = $realtime - last_change;
                phases++;
                if (whole_steps(width) < LIMIT_NS) begin
                    fault($sformatf("clk_dp %s phase of %0.1f ps", `CLK_DP ? "low" : "high", 1000.0 * width));
                end
                if (`CLK_DP == 1'b0) begin
                    min_high = (width < min_high) ? width : min_high;
                    rate = (width < RATE_SPLIT_NS) ? 0 : 1;
                    if (rate_seen >= 0 && rate != rate_seen) begin
                        clock_rate_changed(rate);
                    end
                    rate_seen = rate;
                end else begin
                    min_low = (width < min_low) ? width : min_low;
                    longest_low = (width > longest_low) ? width : longest_low;
                end
            end
            last_change = $realtime;
        end
    end
end

// A phase is rounded to whole 100 fs steps, the benches' time precision, before it meets the
// limit. A grade's limit can equal its clk_a half period exactly, and the difference of two float
// times may fall a hair below it.
function automatic real whole_steps(input real width);
    return $floor(width * 1.0e4 + 0.5) / 1.0e4;
endfunction

function automatic real narrowest_phase();
    return whole_steps((min_high < min_low) ? min_high : min_low);
endfunction

task automatic report_phases();
    $display("MEASURE phases %0d", phases);
    $display("MEASURE min_high_ps %0.1f", 1000.0 * min_high);
    $display("MEASURE min_low_ps %0.1f", 1000.0 * min_low);
    $display("MEASURE pulse_limit_ps %0.5g", 1000.0 * LIMIT_NS);
endtask
