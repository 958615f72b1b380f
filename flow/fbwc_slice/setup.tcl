# ==========================================================================
# setup.tcl : fbwc_slice implementation settings
# ==========================================================================

# libraries and layers
set macro_masters      {fakeregfile_128x64}
set block_lefs         {}
set block_libraries    {}
set min_routing_layer  M2
set top_routing_layer  M5
set supply_pin_layer   M5

# floorplan
set target_utilization 0.52
set placement_growth   1.06
set core_aspect        1.0
set core_margin        1.08
set macro_halo         1.0
set pin_channel        3.0
set tap_distance       25

# power grid: M5 straps and the strap-free zone at the register files'
# pin edges, in um
set strap_width        0.12
set strap_spacing      0.072
set strap_pitch        5.4
set strap_offset       0.300
set strap_clearance    0.4

# pins by edge, macro orientation by master
set pin_sides {
  west  {qbus_*}
  east  {ebus_* evict_all slice_idle}
  south {core_clk rst_n scan_*}
}
set macro_orientations {
  fakeregfile_128x64 R0
}

# placement
set place_density      0.60
# Every port but the clock keeps a buffer of its own through repair
# (electrical checks).
set port_buffer_cell   BUFx4_ASAP7_75t_R

# clock tree
# A trunk of BUFx12 runs from the clock pin to the sinks' centre, its wires
# at double spacing. Each clock gate is cloned for every cluster of at most
# 32 of its registers within 50 um, and the free registers get a leaf
# buffer for each such cluster, so that gated and free registers end one
# cell below the tree. Two levels of buffers, at most 9 loads each, join
# the leaves to the trunk. Early leaves are padded to the latest, and each
# register file gets a branch fitted to macro_clock_lead. The leaves, pads
# and branches are then fitted again at global route, where leaves over
# clock_leaf_slew are split. Up to 729 leaves keep two levels at a fanout
# of 9 (run C8 split 336 leaves into 514).
set clock_trunk_buffer      BUFx12_ASAP7_75t_L
set clock_trunk_reach       40.0
set clock_trunk_spacing     *2
set clock_gate_cluster_size 32
set clock_gate_cluster_span 50.0
set clock_gate_master       ICGx5_ASAP7_75t_L
set clock_leaf_buffer       BUFx8_ASAP7_75t_L
set clock_level_fanout      9
set clock_pad_buffer        BUFx2_ASAP7_75t_L
set clock_pad_tolerance     0.6
set clock_min_routing_layer M3
# Refit at global route: rounds, and the leaf slew in ps at SS over which a
# leaf is split (leaves under 55 ps here stayed under 47 ps at TT once
# extracted, run V13).
set clock_global_rounds     4
set clock_leaf_slew         55
# Pads at global route come in these masters, whose delays (18 to 35 ps at
# SS in the Liberty) fit a leaf's chain to within about 2 ps. Leaves within
# clock_global_tolerance ps of their target stay as they are, since a
# global route again moves a leaf by about that much (run C8).
set clock_pad_buffers {
  BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx4_ASAP7_75t_R
}
set clock_global_tolerance  6

# global route
# Gate cloning copied a port buffer and joined the copy to its kept port
# net, which stopped the setup repair with ODB-0373 (runs C10 and G11).
set setup_repair_options {-skip_gate_cloning}

# routing
# The detailed route ends after its seventh iteration (0 to 6). The
# kernel stopped the flow's route twice in that iteration at 21 GB while
# another router ran, and run V13's route, which ended there, survived.
set route_iterations 6

# scan: chain index and clock port, synchronizer first stages
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
}
set sync_first_stage {*.stage1_reg}
