# ===========================================================================
# fbwc_top_shift.sdc : block constraints, scan shift
# ===========================================================================

# Shift reuses the functional constraints, with core_clk at 10 ns, scan_en
# held high and the scan ports at the tester's budget.
set constraint_mode shift
source [file join [file dirname [info script]] fbwc_top_func.sdc]
