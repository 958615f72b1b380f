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
# 108.0 + 10 um), so that the ingress column ends level with the slices. Its
# width is the one fixed with the block's outline at RTL freeze, so the core
# no longer follows the cell area (the whole-key compare added a third).
set target_utilization 0.46
set core_margin        1.08

proc core_size {areas} {
  return {96.066 223.83}
}

set macro_halo         1.0
set pin_channel        3.0
set tap_distance       25
set pdn_script         fbwc_ingress/pdn.tcl

# pins by edge, macro orientation by master
# core_clk enters in the middle of the east edge, 59 um from the sinks'
# centre, so that the trunk is a single stage. From the south edge the
# trunk's 138 um wire and second stage put the latest flop at 383.2 ps at
# SS on the tree stage (run E22), against 325.3 ps from the east edge (run
# IC10, on run E22's placement).
set pin_sides {
  west  {quad?_* flush_req flush_done}
  east  {qbus* accept_enable flush_pending flush_complete ingress_idle quad_count* core_clk}
  south {rst_n scan_*}
}
set macro_orientations {
  fakeregfile_64x64 R0
}

# placement
set place_density      0.60
# Every port but the clock keeps a buffer of its own through repair
# (electrical checks).
set port_buffer_cell   BUFx4_ASAP7_75t_R

# clock tree
# Planned as in the slice, with BUFx24 stages of up to 90 um and 12 loads a
# level buffer, so that the leaves keep two levels (runs IC1 to IC6). From
# the east pin the trunk is one stage, and nine of the twelve register file
# branches start on its end. Its net then has 18 loads over 242 um, and the
# farthest level buffers see up to 201 ps of input slew at SS (run IC10).
# The trunk is at the default width, at double spacing, as in the
# signed-off ingress (runs IG3, R13, E14). Three times the width put the
# flops at up to 319.2 ps on global-route parasitics, against 407.6 ps
# (runs IG3 and IG4), but its routed level failed the ECO stage: 17 router
# markers on the untouched trunk wires (spacing to the M1 and M2 rails,
# non-rectangular M4) stood through four passes (run E20).
set clock_trunk_buffer      BUFx24_ASAP7_75t_L
set clock_trunk_reach       90.0
set clock_trunk_width       *1
set clock_trunk_spacing     *2
set clock_gate_cluster_size 32
set clock_gate_cluster_span 50.0
set clock_gate_master       ICGx5_ASAP7_75t_L
set clock_leaf_buffer       BUFx8_ASAP7_75t_L
set clock_level_fanout      12
set clock_pad_buffer        BUFx2_ASAP7_75t_L
set clock_pad_tolerance     0.6
# Branches that would start at the clock pin or the first trunk stage hang
# on one buffer beside the pin, since their load made every flop 28 ps
# later once their target was set (run IC2).
set macro_clock_root_buffer BUFx24_ASAP7_75t_L
set clock_min_routing_layer M3

# scan: chain index and clock port, synchronizer first stages
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
}
set sync_first_stage {*.stage1_reg}
