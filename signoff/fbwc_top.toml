# ===========================================================================
# fbwc_top.toml : sign-off of the block with its hardened partitions
# ===========================================================================

include = ["signoff/fbwc_top.limits.toml", "signoff/fbwc_top.common.toml"]
design  = "designs/fbwc_top.json"

# build tree (signoff run -D build=PATH judges another)
[vars]
build = "build"

[files]
synth = "$build/fbwc_top/fbwc_top.synth.v"
odb   = "$build/fbwc_top/6_final.odb"
gds   = "$build/fbwc_top/fbwc_top.gds"

# ---------------------------------------------------------------------------
# Hardened partitions of revision A
# ---------------------------------------------------------------------------

[[macro]]
name = "fbwc_ingress"
lef  = "$build/fbwc_ingress/fbwc_ingress.lef"
gds  = "$build/fbwc_ingress/fbwc_ingress.gds"
lib  = { slow = "$build/fbwc_ingress/fbwc_ingress_SS.lib", typical = "$build/fbwc_ingress/fbwc_ingress_TT.lib", fast = "$build/fbwc_ingress/fbwc_ingress_FF.lib" }

[[macro]]
name = "fbwc_slice"
lef  = "$build/fbwc_slice/fbwc_slice.lef"
gds  = "$build/fbwc_slice/fbwc_slice.gds"
lib  = { slow = "$build/fbwc_slice/fbwc_slice_SS.lib", typical = "$build/fbwc_slice/fbwc_slice_TT.lib", fast = "$build/fbwc_slice/fbwc_slice_FF.lib" }
