# ===========================================================================
# fbwc_ingress.toml : sign-off of the ingress partition
# ===========================================================================

include = ["signoff/fbwc_ingress.limits.toml", "signoff/fbwc_ingress.common.toml"]
design  = "designs/fbwc_ingress.json"

# build tree (signoff run -D build=PATH judges another)
[vars]
build = "build"

[files]
synth = "$build/fbwc_ingress/fbwc_ingress.synth.v"
odb   = "$build/fbwc_ingress/6_final.odb"
gds   = "$build/fbwc_ingress/fbwc_ingress.gds"

# ---------------------------------------------------------------------------
# Revision A
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["quad0_urgent", "quad1_urgent", "quad2_urgent", "quad3_urgent"]
reason = "the urgent pins reach the ingress for the urgent-grant change and are unread until then"
