# ===========================================================================
# fbwc_slice.toml : sign-off of the slice partition
# ===========================================================================

include = ["signoff/fbwc_slice.limits.toml", "signoff/fbwc_slice.common.toml"]
design  = "designs/fbwc_slice.json"

# build tree (signoff run -D build=PATH judges another)
[vars]
build = "build"

[files]
synth = "$build/fbwc_slice/fbwc_slice.synth.v"
odb   = "$build/fbwc_slice/6_final.odb"
gds   = "$build/fbwc_slice/fbwc_slice.gds"
