# ==========================================================================
# global_place.tcl : global placement, scan stitching, CI checks
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/scan.tcl
source $flow_dir/pnr/checks.tcl

set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $min_routing_layer-$top_routing_layer

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
scan_stitch $scan_chains $sync_first_stage [file dirname $::env(OUTPUT_DB)]/scan_chains.txt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
global_connect
estimate_parasitics -placement
check_constraints
check_macros
check_supplies 0

write_figures [file rootname $::env(OUTPUT_DB)].figures global_place
write_db $::env(OUTPUT_DB)
