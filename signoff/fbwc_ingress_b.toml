# ===========================================================================
# fbwc_ingress_b.toml : sign-off of the ingress, revision B (urgent grant)
# ===========================================================================

include = ["signoff/fbwc_ingress.limits.toml", "signoff/fbwc_ingress.common.toml"]
name    = "fbwc_ingress_b"
design  = "$build/rev_b/src/designs/fbwc_ingress.json"

# build tree (signoff run -D build=PATH judges another)
[vars]
build = "build"

# The resynthesized netlist of the changed RTL is the reference of equiv.
[files]
synth = "$build/rev_b/fbwc_ingress/fbwc_ingress.synth.v"
odb   = "$build/rev_b/fbwc_ingress/6_final.odb"
gds   = "$build/rev_b/fbwc_ingress/fbwc_ingress.gds"

# ---------------------------------------------------------------------------
# Frozen against revision A
# ---------------------------------------------------------------------------

# The ECO adds the urgent flags and the new grant logic on the routed
# database. Placement is not listed: the ECO places its own cells and
# removes the dead ones, and make eco_count holds the cells added or moved
# to 400.
[frozen]
start  = "$build/fbwc_ingress/6_final.odb"
keep   = ["clock_tree", "pins", "pin_order", "outline", "ports"]
except = ["u_allocator.urgent[0]_reg", "u_allocator.urgent[1]_reg", "u_allocator.urgent[2]_reg", "u_allocator.urgent[3]_reg"]
reason = "the four urgent flags are new flops on existing clock leaves"
