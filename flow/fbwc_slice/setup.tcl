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

# scan: chain index and clock port, synchronizer first stages
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
}
set sync_first_stage {*.stage1_reg}
