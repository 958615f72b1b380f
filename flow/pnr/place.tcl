# ==========================================================================
# place.tcl : repair, detailed placement, timing repair, reports
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $min_routing_layer-$top_routing_layer
set stage   [file rootname $::env(OUTPUT_DB)]

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
build_fanout_tree scan_en $fanout_buffer $fanout_limit

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# --------------------------------------------------------------------------
# Setup repair
# --------------------------------------------------------------------------
# Both corners are loaded. Setup is repaired where it is worst, at slow;
# hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
global_connect
check_macros
check_supplies

write_db $::env(OUTPUT_DB)
write_def $stage.def

estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $stage.setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $stage.hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage.drv.rpt
report_cell_usage -verbose -file $stage.cells.rpt
write_figures $stage.figures place

# --------------------------------------------------------------------------
# Congestion probe
# --------------------------------------------------------------------------
# Global routing of the placed design, before the clock tree, only to judge
# the floorplan. The routed state is not saved.
global_route -allow_congestion -congestion_report_file $stage.congestion.rpt -verbose
