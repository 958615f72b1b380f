# ===========================================================================
# fbwc_top_shift.sdc : block constraints, scan shift
# ===========================================================================

# Shift reuses the functional constraints, with core_clk at 10 ns and the
# scan ports at the tester's budget.
set constraint_mode shift
source [file join [file dirname [info script]] fbwc_top_func.sdc]

# ---------------------------------------------------------------------------
# scan_en
# ---------------------------------------------------------------------------

# Under sign-off the functional file holds scan_en at 1 here. Its case
# analysis is removed, so that scan_en is timed to the SE pins of the scan
# flops and clock gates, for setup and hold. It takes the tester's budget
# of the scan ports against both clocks, since chain 22 shifts on ring_clk.
if {[info exists ::SIGNOFF_MODE]} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$ring -min 0    -add_delay [get_ports scan_en]
  # Each SE pin gets one shift period from scan_en, against whichever
  # clock the budget is given: a bound from the port outranks the 1.0 ns
  # bound of the crossings, which the 4.0 ns budget would exceed.
  set_max_delay $core_period -from [get_ports scan_en]
}
