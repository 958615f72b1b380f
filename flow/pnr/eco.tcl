# ==========================================================================
# eco.tcl : setup repair on the routed database by Vt swaps
# ==========================================================================
# The last setup misses of a routed level are repaired on its own
# extracted parasitics by moving cells on the failing paths to a faster Vt
# flavour. Flavours share the footprint and pins, so the routing stays as
# it is. A repair that adds buffers would need an incremental detailed
# route, which crashed on the routed slice (run E1, checkConnectivity), so
# hold misses are left to the reports.

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $min_routing_layer-$top_routing_layer
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
foreach corner $corners {
  read_spef -corner $corner $stage.spef
}

proc worst_ps {side corner} {
  return [slack_ps [sta::worst_slack_scene $corner $side]]
}
set setup_before [worst_ps max slow]
set hold_before  [worst_ps min fast]
puts [format "eco: before, setup %s ps at slow, hold %s ps at fast" $setup_before $hold_before]

set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The router's callbacks need its grid while cells are swapped.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -sequence vt_swap -verbose

set swapped 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 50 "the repair added $name, which has no route"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr swapped
  }
}
puts [format "eco: %d cells swapped; after, setup %s ps at slow, hold %s ps at fast" \
  $swapped [worst_ps max slow] [worst_ps min fast]]
write_figures $stage.figures eco
write_db $::env(OUTPUT_DB)
