# ===========================================================================
# fbwc_top.common.toml : checks of every revision of the block
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fbwc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbwc_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The functional budgets bind in func. Shift keeps them as written.
[[timing.port]]
name      = ["quad*", "flush_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name      = ["axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name     = ["ring_in_*"]
modes    = ["shift"]
input_ns = [0.0, 4.5]

[[timing.port]]
name      = ["ring_out_*"]
modes     = ["shift"]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# scan_en is held at 0 in func. In shift it has the scan ports' budget
# against each clock.
[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan and structure
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

[[allow]]
what   = "unread_input"
names  = ["axi_bid[0]", "axi_bid[1]", "axi_bresp[0]"]
reason = "write responses are counted against the outstanding bursts whatever their ID, and SLVERR and DECERR both set bit 1 of the response, which alone sets STATUS.AXI_ERROR"

[[allow]]
what   = "constant_output"
names  = ["axi_awlen", "axi_awsize", "axi_awburst", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_awaddr[4]", "axi_awaddr[5]", "axi_awaddr[6]", "axi_awaddr[7]"]
reason = "every burst is 8 beats of 32 bytes (INCR) to a 256-byte aligned tile"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func", "shift"]
reason = "each reset pin enters a two-flop synchronizer of its own clock, which synchronizes assertion and release"

[[crossing]]
scheme = "reset"
from   = ["core_ready_rst_n_reg", "ring_link_rst_n_reg"]
modes  = ["func", "shift"]
reason = "the synchronized core reset is taken into ring_clk, and the ring half's link reset back into core_clk, each by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_request_reg", "core_acknowledge_reg"]
modes  = ["func", "shift"]
reason = "request and acknowledge toggles of the register handshake between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from   = ["ring_write_reg", "ring_address[*]_reg", "ring_data[*]_reg", "core_acknowledge_data[*]_reg"]
modes  = ["func", "shift"]
reason = "held data of the register handshake, stable from before its toggle until the other side has taken it"

# The func mode's SDC leaves the scan inputs untimed, which makes them
# asynchronous here. The partitions' views show their scan_in pins as
# timed inputs, since the scan_en case analysis that deselects them stays
# inside the views.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs reach only the scan data pins of flops, which scan_en held low deselects in func mode"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------

[[coverage.exclude]]
module = "fbwc_flush"
text   = ["end else if (!stable) begin"]
reason = "the hold arm needs a stable count while counting; counting means DRAIN or EVICT, where a stable count is the end of the phase, which resets the count"
