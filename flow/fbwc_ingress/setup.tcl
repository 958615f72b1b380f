# ==========================================================================
# setup.tcl : fbwc_ingress implementation settings
# ==========================================================================

# libraries and layers
set macro_masters      {fakeregfile_64x64}
set block_lefs         {}
set block_libraries    {}
set min_routing_layer  M2
set top_routing_layer  M6
set supply_pin_layer   M6

# floorplan
# The die is as tall as the two slices and the channel between them (2 x
# 108.0 + 10 um), so that the ingress column ends level with the slices.
set target_utilization 0.46
set placement_growth   1.06
set core_height        223.83
set core_margin        1.08
set macro_halo         1.0
set pin_channel        3.0
set tap_distance       25

# pins by edge, macro orientation by master
set pin_sides {
  west  {quad?_* flush_req flush_done}
  east  {qbus* accept_enable flush_pending flush_complete ingress_idle quad_count*}
  south {core_clk rst_n scan_*}
}
set macro_orientations {
  fakeregfile_64x64 R0
}

# placement
set place_density      0.60

# scan: chain index and clock port, synchronizer first stages
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
}
set sync_first_stage {*.stage1_reg}
