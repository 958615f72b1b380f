# ==========================================================================
# global_route.tcl : global routing and repair on its parasitics
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $clock_min_routing_layer-$top_routing_layer
# The tree's double-spaced rule is taken off. With it, global routing spent
# its iterations dropping the rule one clock net at a time. A planned
# trunk keeps its own (cts.tcl).
foreach net [[block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The gcells along the register files' pin edges have no horizontal
# capacity, and the overflow of 1 left there is taken by the detailed router.
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $stage.congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
# A level may add options of the setup repair (setup_repair_options in its
# setup).
if {![info exists setup_repair_options]} {
  set setup_repair_options {}
}
repair_timing -setup {*}$setup_repair_options -verbose
# A repair that runs out of buffers leaves its misses for the reports.
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
  utl::warn FLW 30 "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $stage.congestion_incremental.rpt

estimate_parasitics -global_routing
write_figures $stage.figures global_route

write_db $::env(OUTPUT_DB)
write_guides $stage.guide
