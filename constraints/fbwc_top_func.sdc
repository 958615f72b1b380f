# ===========================================================================
# fbwc_top_func.sdc : block constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# fbwc_top_shift.sdc sets constraint_mode to shift before it reads this file.
if {![info exists constraint_mode]} {
  set constraint_mode func
}
set core_period  [dict get {func 1000 shift 10000} $constraint_mode]
set scan_enable  [dict get {func 0    shift 1}     $constraint_mode]
set scan_budget  [dict get {func 500  shift 4000}  $constraint_mode]

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold  8  [get_clocks ring_clk]

# Sign-off holds scan_en at the mode's value. The flow leaves it free, so
# that the shift paths are placed and repaired for hold as well.
if {[info exists ::SIGNOFF_MODE]} {
  set_case_analysis $scan_enable [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Inputs are driven by a BUFx4 of the neighbour. Outputs see a short wire
# and the neighbour's boundary buffer.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# The clock drivers are left out while the timing views are written, since
# write_timing_model would add their delay to every arc of the view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Quad and flush pins
set quad_inputs  [get_ports {quad*_valid quad*_data[*] quad*_urgent flush_req}]
set quad_outputs [get_ports {quad*_ready flush_done}]
set_input_delay  {*}$core -max 520 $quad_inputs
set_input_delay  {*}$core -min 0   $quad_inputs
set_output_delay {*}$core -max 520 $quad_outputs
set_output_delay {*}$core -min 0   $quad_outputs

# AXI4 write master
set axi_inputs  [get_ports {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*]}]
set axi_outputs [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*] axi_awburst[*]
                             axi_awcache[*] axi_awprot[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_bready}]
set_input_delay  {*}$core -max 380 $axi_inputs
set_input_delay  {*}$core -min 0   $axi_inputs
set_output_delay {*}$core -max 380 $axi_outputs
set_output_delay {*}$core -min 0   $axi_outputs

# Register ring
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4500 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 4500 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Scan. Chains 0 to 21 shift on core_clk and chain 22 on ring_clk, and
# scan_en is free only in the flow.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 22} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_inputs  [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
# scan_en only changes while the clocks run at the shift period, so the
# flow times its tree from the clock edge with no outside delay.
set_input_delay  {*}$core -max 0   [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
# The flow, which leaves scan_en free, bounds its tree by the shift period
# in which it changes, rather than by a functional cycle: the partitions'
# clock pins run up to 400 ps ahead of the top's registers that launch it
# (run T3), which no repair of the tree can make up within 1 ns.
if {![info exists ::SIGNOFF_MODE]} {
  set_max_delay 9000 -from [get_ports scan_en]
}
set_input_delay  {*}$core -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core -min 0            $core_scan_inputs
set_output_delay {*}$core -max $scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0            $core_scan_outputs
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[22]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[22]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[22]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[22]}]
# In functional operation scan_en is 0, so scan_in reaches no captured data
# and scan_out is don't-care (interface 2.1): sign-off's func mode does not
# time the scan ports. The flow keeps their budgets so that the chains get
# hold repair, and shift mode times them at the shift period.
if {[info exists ::SIGNOFF_MODE] && $constraint_mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to   [get_ports scan_out*]
}

# ---------------------------------------------------------------------------
# Resets and clock-domain crossings
# ---------------------------------------------------------------------------

# core_rst_n and ring_rst_n are asynchronous to both clocks. Each enters a
# two-flop synchronizer, and core_rst_n also forces axi_awvalid and
# axi_wvalid low at once, so only a bound on the delay is needed.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ring_rst_n also forces ring_out_valid low at once. The next node shares
# the ring reset, so the bound is the ring port's budget rather than a core
# period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]

# ring_clk and core_clk are asynchronous. Every path between them ends in a
# two-flop synchronizer, or carries held data that is taken only after its
# toggle has passed one, so one core_clk period bounds the skew between a
# toggle and its data.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
