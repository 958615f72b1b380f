# ===========================================================================
# fbwc_ingress_shift.sdc : ingress partition constraints, scan shift
# ===========================================================================

# Shift reuses the functional constraints, with core_clk at 10 ns and the
# scan ports at the tester's budget.
set constraint_mode shift
source [file join [file dirname [info script]] fbwc_ingress_func.sdc]

# ---------------------------------------------------------------------------
# scan_en
# ---------------------------------------------------------------------------

# Under sign-off the functional file holds scan_en at 1 here. Its case
# analysis is removed, so that scan_en is timed with its pin budget to the
# SE pins of the scan flops and clock gates, for setup and hold.
if {[info exists ::SIGNOFF_MODE]} {
  unset_case_analysis [get_ports scan_en]
}
