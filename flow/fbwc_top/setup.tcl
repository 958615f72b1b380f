# ==========================================================================
# setup.tcl : fbwc_top implementation settings
# ==========================================================================

# hardened partitions
# Views come from each partition's build folder (INGRESS_DIR, SLICE_DIR).
set build_root [file normalize [file join [file dirname [info script]] .. .. build]]
set partition_dirs [dict create \
  fbwc_ingress [expr {[info exists ::env(INGRESS_DIR)] ? $::env(INGRESS_DIR) : "$build_root/fbwc_ingress"}] \
  fbwc_slice   [expr {[info exists ::env(SLICE_DIR)]   ? $::env(SLICE_DIR)   : "$build_root/fbwc_slice"}]]
set macro_masters   {}
set block_lefs      {}
set block_libraries {}
dict for {partition folder} $partition_dirs {
  lappend block_lefs $folder/$partition.lef
  dict set block_libraries $partition slow    $folder/${partition}_SS.lib
  dict set block_libraries $partition typical $folder/${partition}_TT.lib
  dict set block_libraries $partition fast    $folder/${partition}_FF.lib
}

# layers
set min_routing_layer  M2
set top_routing_layer  M7
# Global route counts 10% of M2 and 20% of M3. At the shared 0.25 it
# routed both east slices' quad buses along the channel between the west
# slices, on capacity of M2 and M3 that layer assignment then left unused,
# so M4 and M6 overflowed there (run G7: 6,268 after its extra iterations).
set route_adjustments {M2 0.9 M3 0.8 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
# The trunk's chains and the tree span the die: on M2 and M3 their
# global-route estimate put the top's hold 95 ps short (run T3).
set clock_min_routing_layer M4
set supply_pin_layer   M9
set pdn_script         fbwc_top/pdn.tcl

# floorplan
# The die is fitted around the partitions (channel and edge_gap apart) and
# the east column of the top's own logic, then widened to 1.5:1.
set die_aspect         1.5
set channel            10.0
set edge_gap           5.0
set column_utilization 0.50
set placement_growth   1.10
set core_margin        1.08
set macro_halo         1.0
# Partitions' origins, in um, on the least common multiple of the M4 and
# M5 pitch (48 nm) and the M6 pitch (64 nm), so that their pins on M4, M5
# and M6 lie on the top's tracks (run R4).
set partition_pin_pitch 0.192
set pin_channel        0.0
set tap_distance       25
set max_channel        12.0

# pins by edge, partition orientation by master
set pin_sides {
  west  {quad?_* flush_req flush_done}
  east  {axi_*}
  north {ring_*}
  south {core_clk core_rst_n scan_*}
}
set macro_orientations {
  fbwc_ingress R0
  fbwc_slice   R0
}

# placement
set place_density      0.60
# The quad, flush and AXI ports lead straight to partition pins or to the
# east column, so each gets a buffer of its own (electrical checks).
set port_buffer_cell   BUFx4_ASAP7_75t_R

# clock tree
# The top's registers lie in 10 um channels between the partitions. Wider
# leaf clusters were drawn across the partitions (run K9) or left the
# tree's last level with long nets down the channels (run K10b).
set cts_options           {-sink_clustering_enable -sink_clustering_max_diameter 10 -sink_clustering_size 8}
# Clock wires over 80 um get a buffer, so that no clock pin in the channels
# exceeds 60 ps of slew at TT.
set clock_max_wire_length 80
# Delay stage ahead of the clock gates' tree (balance_gated_clocks)
set gated_clock_buffer    BUFx4_ASAP7_75t_L
# Hold lost a further 25 ps at FF between the global-route repair and the
# extracted routed top (runs G5 and E6), so the top repairs to 20 ps.
set hold_margin           20

# scan: the partitions hold chains 0 to 19, the top's own logic 20 to 22
set scan_chains {
  20 core_clk
  21 core_clk
  22 ring_clk
}
set sync_first_stage {*.stage1_reg}

# Core size: partitions, channels and the east column, widened to the die
# aspect. The column takes the top's own cells at column_utilization.
proc core_size {areas} {
  global channel edge_gap column_utilization placement_growth die_aspect core_margin
  set ingress [[ord::get_db] findMaster fbwc_ingress]
  set slice   [[ord::get_db] findMaster fbwc_slice]
  set ingress_w [microns [$ingress getWidth]]
  set ingress_h [microns [$ingress getHeight]]
  set slice_w   [microns [$slice getWidth]]
  set slice_h   [microns [$slice getHeight]]

  set core_h   [expr {max($ingress_h, 2 * $slice_h + $channel) + 2 * $edge_gap}]
  set own_area [expr {[dict get $areas cells] * $placement_growth}]
  set column_w [expr {max(2 * $channel, $own_area / ($column_utilization * $core_h))}]
  set core_w   [expr {2 * $edge_gap + $ingress_w + 2 * $slice_w + 3 * $channel + $column_w}]

  set die_w [expr {$core_w + 2 * $core_margin}]
  set die_h [expr {$core_h + 2 * $core_margin}]
  if {$die_w < $die_aspect * $die_h} {
    set core_w [expr {$die_aspect * $die_h - 2 * $core_margin}]
  } else {
    set core_h [expr {$die_w / $die_aspect - 2 * $core_margin}]
  }
  return [list $core_w $core_h]
}
