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
# The tree is planned as in the partitions. A trunk of BUFx12 runs from the
# clock pin up the channel beside the ingress and east along the channel
# between the slice rows (clock_trunk_end). Each clock gate is cloned for
# every cluster of at most 32 of its registers within 50 um, the free
# registers get a leaf buffer for each such cluster, and three levels join
# the leaves to the trunk. The levels group no leaves across a gap of 40 um,
# so that the middle channel and the east column get branches of their
# own, and a level buffer stands on its load nearest the group's centre. A
# leaf with fewer than three others within 40 um (the reset registers
# beside the partitions' pins) gets a chain of its own from the clock pin,
# fitted with the partitions' chains. ring_clk gets leaves and levels of
# its own, which are neither padded nor split.
set clock_trunk_buffer      BUFx12_ASAP7_75t_L
set clock_trunk_reach       80.0
set clock_trunk_spacing     *2
set clock_gate_cluster_size 32
set clock_gate_cluster_span 50.0
set clock_gate_master       ICGx5_ASAP7_75t_L
set clock_leaf_buffer       BUFx8_ASAP7_75t_L
set clock_level_fanout      4
set clock_level_gap         40.0
set clock_level_on_loads    1
set clock_lone_leaf_radius  40.0
set clock_lone_leaf_neighbours 3
# The chains to the partitions and the lone leaves start on the trunk
# (drive_partition_clocks).
set partition_clock_branches 1
set clock_other_ports       ring_clk
set padded_clock            core_clk
set clock_pad_buffer        BUFx2_ASAP7_75t_L
set clock_pad_tolerance     0.6
set clock_global_rounds     3
set clock_leaf_slew         55
set clock_pad_buffers {
  BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set clock_global_tolerance  6

# The trunk ends in the channel between the slice rows, below the centre
# of the top's sinks.
proc clock_trunk_end {x y} {
  set boxes [lmap name [macros_of fbwc_slice] {[[block] findInst $name] getBBox}]
  set lowest [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
  set south 0
  set north ""
  foreach box $boxes {
    if {[$box yMin] == $lowest} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {$north eq "" ? [$box yMin] : min($north, [$box yMin])}]
    }
  }
  return [list $x [expr {($south + $north) / 2}]]
}

# The top repairs hold to the shared 10 ps. At 20 ps, set when hold lost
# 25 ps between a placement-estimated tree and the extracted top (runs G5
# and E6), the repair buffered over 2,000 scan-in pins of the W FIFO whose
# slack at global route lay between 10 and 20 ps (run H2).
set hold_margin           10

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
