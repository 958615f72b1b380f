# ===========================================================================
# fbwc_slice_func.sdc : slice partition constraints, functional mode
# ===========================================================================

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# fbwc_slice_shift.sdc sets constraint_mode to shift before it reads this file.
if {![info exists constraint_mode]} {
  set constraint_mode func
}
set core_period  [dict get {func 1000 shift 10000} $constraint_mode]
set scan_enable  [dict get {func 0    shift 1}     $constraint_mode]
set scan_budget  [dict get {func 600  shift 5000}  $constraint_mode]

# ---------------------------------------------------------------------------
# core_clk
# ---------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The register files have a typical view only, so they carry 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# Inputs are driven by a BUFx4 in the top's channel. Outputs see about
# 120 um of channel wire (0.17 fF/um) and the next receiver.
set_load 20 [all_outputs]

# The drivers are left out while the timing views are written, since
# write_timing_model would add their delay to every arc of the view.
if {![info exists ::timing_model_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Partition ports are registered on both sides. Each side keeps 250 ps of
# the cycle, so 720 ps outside leaves 470 ps between the partitions for the
# channel wire and up to 100 ps of skew.

# Quad bus from the ingress
set bus_inputs  [get_ports {qbus_valid qbus_data[*]}]
set bus_outputs [get_ports {qbus_credit}]
set_input_delay  {*}$core -max 720 $bus_inputs
set_input_delay  {*}$core -min 0   $bus_inputs
set_output_delay {*}$core -max 720 $bus_outputs
set_output_delay {*}$core -min 0   $bus_outputs

# Eviction bus to the top
set evict_inputs  [get_ports {ebus_credit}]
set evict_outputs [get_ports {ebus_request ebus_valid ebus_data[*] ebus_strb[*] ebus_tile[*] ebus_last}]
set_input_delay  {*}$core -max 720 $evict_inputs
set_input_delay  {*}$core -min 0   $evict_inputs
set_output_delay {*}$core -max 720 $evict_outputs
set_output_delay {*}$core -min 0   $evict_outputs

# Flush and status to the top
set control_inputs  [get_ports {evict_all rst_n}]
set control_outputs [get_ports {slice_idle}]
set_input_delay  {*}$core -max 720 $control_inputs
set_input_delay  {*}$core -min 0   $control_inputs
set_output_delay {*}$core -max 720 $control_outputs
set_output_delay {*}$core -min 0   $control_outputs

# Scan. The top's scan pins reach the partition through up to 100 ps of
# wire in func and 1 ns in shift. scan_en is free only in the flow, where
# its tree gets the cycle less the top's 350 ps to the partition pin.
set_input_delay  {*}$core -max 350 [get_ports scan_en]
set_input_delay  {*}$core -min 0   [get_ports scan_en]
set_input_delay  {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0            [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0            [get_ports {scan_out[*]}]
