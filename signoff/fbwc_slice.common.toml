# ===========================================================================
# fbwc_slice.common.toml : checks of every revision of the slice partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fbwc_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbwc_slice_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# Every partition port is registered on both sides, and 250 ps of the cycle
# stay inside each partition.
[[timing.port]]
name      = ["qbus*", "ebus*", "evict_all", "slice_idle", "rst_n"]
input_ns  = [0.0, 0.72]
output_ns = [0.0, 0.72]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan_en is held at 0 in func and timed in shift, with the top's 350 ps
# to the partition pin.
[[timing.port]]
name     = ["scan_en"]
modes    = ["shift"]
input_ns = [0.0, 0.35]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 20

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"
