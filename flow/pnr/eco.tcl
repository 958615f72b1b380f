# ==========================================================================
# eco.tcl : timing repair on the routed database
# ==========================================================================
# The last setup and hold misses of a routed level are repaired on its own
# extracted parasitics. Cells that the repair adds or resizes are placed
# around the locked rest, and only their nets are routed again. A level
# without misses is written through unchanged.

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $min_routing_layer-$top_routing_layer
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc extract_and_read {file_name} {
  global platform corners
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file_name
  foreach corner $corners {
    read_spef -corner $corner $file_name
  }
}

proc worst_ps {side corner} {
  return [slack_ps [sta::worst_slack_scene $corner $side]]
}

extract_and_read $stage.before.spef
set setup_before [worst_ps max slow]
set hold_before  [worst_ps min fast]
puts [format "eco: before, setup %.1f ps at slow, hold %.1f ps at fast" $setup_before $hold_before]

if {$setup_before >= 0.0 && $hold_before >= 0.0} {
  puts "eco: nothing to repair"
  write_db $::env(OUTPUT_DB)
  exit
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
remove_fillers
set placed {}
foreach inst [[block] getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -verbose
if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose} \
       message]} {
  utl::warn FLW 31 "hold repair stopped: $message"
}

# Only new and resized cells move.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net that touches a new, resized or moved cell are
# routed again.
set changed 0
set rerouted {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq
      [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $changed cells added, resized or moved; [dict size $rerouted] nets routed again"
global_route -end_incremental -allow_congestion

# --------------------------------------------------------------------------
# Detailed route, fill
# --------------------------------------------------------------------------
detailed_route -output_drc $stage.drc.rpt -droute_end_iter $route_iterations -verbose 1
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

extract_and_read $stage.after.spef
puts [format "eco: after, setup %.1f ps at slow, hold %.1f ps at fast (before %.1f, %.1f)" \
  [worst_ps max slow] [worst_ps min fast] $setup_before $hold_before]
write_db $::env(OUTPUT_DB)
