# ==========================================================================
# route.tcl : detailed routing and fill
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $clock_min_routing_layer-$top_routing_layer
read_guides [file rootname $::env(INPUT_DB)].guide

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $stage.drc.rpt -droute_end_iter $route_iterations -verbose 1

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

write_db $::env(OUTPUT_DB)
