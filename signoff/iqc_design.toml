# Macros, scan insertion, allowances and crossings of the design, shared by every level

# Macros: the kit's views, with our behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.v"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after placement; the RTL holds the scan outputs low"

# The slave treats SEQ and NONSEQ alike, so the low bit of htrans is not read
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "AHB-Lite SEQ and NONSEQ transfers are handled alike by a register slave; only htrans[1] (a transfer is requested) is decoded"

# Crossings
[[crossing]]
scheme = "reset"
from = ["dp_rst_n"]
reason = "the datapath reset is asynchronous at the pin and reaches only the reset synchronizers of clk_dp and hclk and the clock mux's reset flops"

[[crossing]]
scheme = "reset"
from = ["u_clocks.hresetn_held"]
reason = "the hclk copy of hresetn asserts the clk_dp reset synchronizer and the clock mux reset, which release on their own clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.start_toggle", "u_ahb.abort_*", "u_ahb.bridge_req_toggle", "u_ahb.rate_request", "u_sequencer.bridge_ack_toggle", "u_sequencer.done_toggle", "u_fit.lock_req", "u_coef_store.grant", "u_fit.update_done_toggle", "u_clocks.u_clock_monitor.divider[2]"]
reason = "toggle and level handshakes between hclk and clk_dp, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.chain_active"]
reason = "one-hot chain in progress, held at zero for eight cycles between chains so that only one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.strobe_miss_gray"]
reason = "missed-strobe count in Gray code, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.rate_applied", "u_clocks.u_clock_mux.enable_a", "u_clocks.u_clock_mux.enable_b"]
gated_by = ["u_sequencer.rate_applied", "u_clocks.u_clock_mux.enable_a", "u_clocks.u_clock_mux.enable_b"]
reason = "glitch-free clock mux: each side's enable request is the select gated by the other side's last enable, taken by two falling-edge flops of its own clock; the applied rate also reaches hclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.tone_count", "u_ahb.chain_mask", "u_ahb.settle_a", "u_ahb.settle_b", "u_ahb.guard_a", "u_ahb.guard_b", "u_ahb.cond_thresh", "u_ahb.pivot_floor"]
reason = "configuration is held while BUSY and taken by clk_dp when the synchronized start toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_wdata"]
reason = "table bridge request words, held until the acknowledge and taken when the synchronized request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.bridge_rdata", "u_sequencer.bridge_error"]
reason = "table bridge answer, held until the next request and taken when the synchronized acknowledge toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.done_aborted", "u_sequencer.done_fit_fail"]
reason = "done flags, held from the done toggle to the next START and taken when the synchronized done toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_fit.update_chain"]
reason = "chain of a coefficient update, held until the grant falls and taken when the synchronized update-done toggle arrives"
