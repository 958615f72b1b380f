# ===========================================================================
# fbwc_slice_c.toml : sign-off of the slice partition, revision C (early eviction)
# ===========================================================================

include = ["signoff/fbwc_slice.limits.toml", "signoff/fbwc_slice.common.toml"]
name    = "fbwc_slice_c"
design  = "$build/rev_c/src/designs/fbwc_slice.json"

# build tree (signoff run -D build=PATH judges another)
[vars]
build = "build"

# The resynthesized netlist of the changed RTL is the reference of equiv.
[files]
synth = "$build/rev_c/fbwc_slice/fbwc_slice.synth.v"
odb   = "$build/rev_c/fbwc_slice/6_final.odb"
gds   = "$build/rev_c/fbwc_slice/fbwc_slice.gds"

# ---------------------------------------------------------------------------
# Frozen against revision A
# ---------------------------------------------------------------------------

# The ECO adds the early-eviction logic on the routed database. Placement
# is not listed: the ECO places its own cells and removes the dead ones,
# and make eco_count holds the cells added or moved to 400.
[frozen]
start  = "$build/fbwc_slice/6_final.odb"
keep   = ["clock_tree", "pins", "pin_order", "outline", "ports"]
except = ["u_tags.early_armed_reg", "u_tags.free_unordered_reg", "u_tags.early_go_reg"]
reason = "the early-eviction registers are new flops on existing clock leaves"
