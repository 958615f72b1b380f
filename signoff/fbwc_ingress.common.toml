# ===========================================================================
# fbwc_ingress.common.toml : checks of every revision of the ingress partition
# ===========================================================================

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fbwc_ingress_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fbwc_ingress_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

# The quad and flush pins carry the block's own budgets.
[[timing.port]]
name      = ["quad*", "flush_req", "flush_done"]
input_ns  = [0.0, 0.52]
output_ns = [0.0, 0.52]

# Every other partition port is registered on both sides, and 250 ps of the
# cycle stay inside each partition.
[[timing.port]]
name      = ["qbus*", "accept_enable", "flush_complete", "flush_pending", "ingress_idle", "quad_count", "rst_n"]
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
name  = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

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
names  = ["quad*_data[168]", "quad*_data[169]", "quad*_data[170]", "quad*_data[171]",
          "quad*_data[172]", "quad*_data[173]", "quad*_data[174]", "quad*_data[175]"]
reason = "the blend-order stamp (bits 175:168) is carried for the sender's bookkeeping, and the block does not reorder by it (Terebellum-FBWC Interface Specification, section 2.4)"
