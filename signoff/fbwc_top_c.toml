# ===========================================================================
# fbwc_top_c.toml : sign-off of the block, revision C (early eviction)
# ===========================================================================

include = ["signoff/fbwc_top.limits.toml", "signoff/fbwc_top.common.toml"]
name    = "fbwc_top_c"
design  = "$build/rev_c/src/designs/fbwc_top.json"

# build tree (signoff run -D build=PATH judges another)
[vars]
build = "build"

# The top's own logic is unchanged, so its database is revision A's. The
# layout is merged again with the changed ingress.
[files]
synth = "$build/fbwc_top/fbwc_top.synth.v"
odb   = "$build/rev_c/fbwc_top/6_final.odb"
gds   = "$build/rev_c/fbwc_top/fbwc_top.gds"

# ---------------------------------------------------------------------------
# Hardened partitions of revision C
# ---------------------------------------------------------------------------

[[macro]]
name   = "fbwc_ingress"
lef    = "$build/rev_b/fbwc_ingress/fbwc_ingress.lef"
gds    = "$build/rev_b/fbwc_ingress/fbwc_ingress.gds"
lib    = { slow = "$build/rev_b/fbwc_ingress/fbwc_ingress_SS.lib", typical = "$build/rev_b/fbwc_ingress/fbwc_ingress_TT.lib", fast = "$build/rev_b/fbwc_ingress/fbwc_ingress_FF.lib" }
report = "$build/signoff/fbwc_ingress_b/report.json"

[[macro]]
name   = "fbwc_slice"
lef    = "$build/rev_c/fbwc_slice/fbwc_slice.lef"
gds    = "$build/rev_c/fbwc_slice/fbwc_slice.gds"
lib    = { slow = "$build/rev_c/fbwc_slice/fbwc_slice_SS.lib", typical = "$build/rev_c/fbwc_slice/fbwc_slice_TT.lib", fast = "$build/rev_c/fbwc_slice/fbwc_slice_FF.lib" }
report = "$build/signoff/fbwc_slice_c/report.json"

# ---------------------------------------------------------------------------
# Frozen against revision B
# ---------------------------------------------------------------------------

[frozen]
start  = "$build/rev_b/fbwc_top/6_final.odb"
keep   = ["netlist", "clock_tree", "placement", "pins", "pin_order", "outline", "ports"]
reason = "revision C changes only the inside of the slice partitions"
