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
# Port buffers
# --------------------------------------------------------------------------
# A level that names port_buffer_cell gets a buffer on each port but the
# clocks. The nets between ports and buffers are kept (dont_touch), so that
# no repair removes a port buffer again.
if {[info exists port_buffer_cell] && $port_buffer_cell ne ""} {
  buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept_nets 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
        set buffered 1
      }
    }
    if {$buffered} {
      $net setDoNotTouch 1
      incr kept_nets
    }
  }
  puts "port nets kept: $kept_nets"
}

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
