# ==========================================================================
# route.tcl : global and detailed routing, fill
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
  -clock $min_routing_layer-$top_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $stage.congestion.rpt -verbose

# --------------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage.congestion_incremental.rpt

estimate_parasitics -global_routing
write_figures $stage.global.figures global_route

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $stage.drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $top_routing_layer -droute_end_iter $route_iterations -verbose 1

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUTPUT_DB)
