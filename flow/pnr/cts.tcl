# ==========================================================================
# cts.tcl : clock tree, macro clocks and hold repair
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $min_routing_layer-$top_routing_layer
set stage [file rootname $::env(OUTPUT_DB)]

# --------------------------------------------------------------------------
# Macro clock pins off the tree
# --------------------------------------------------------------------------
# The tree builder would give the register files a macro tree of their own,
# clocked apart from the flops. They are hung on the register tree instead,
# at a point about macro_clock_lead earlier than the flops (hold on their
# inputs without buffer chains).
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $macro_masters [$master getName]] < 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {rclk wclk}} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# The top's partitions get a trunk of their own after the tree (procs.tcl,
# drive_partition_clocks).
if {[dict size $block_libraries] > 0} {
  remove_port_clock_buffers core_clk
}
set partition_clock_pins [detach_partition_clocks [dict keys $block_libraries]]

# --------------------------------------------------------------------------
# Clock gates beside their registers (clock_gate_cluster_size)
# --------------------------------------------------------------------------
if {[info exists clock_gate_cluster_size]} {
  remove_port_clock_buffers core_clk
  clone_clock_gates $clock_gate_cluster_size $clock_gate_cluster_span $clock_gate_master
  cluster_free_registers core_clk $clock_gate_cluster_size $clock_gate_cluster_span $clock_leaf_buffer
}

# --------------------------------------------------------------------------
# Trunk from the clock pin to the sinks' centre (clock_trunk_buffer)
# --------------------------------------------------------------------------
# The tree is then built below the trunk's last net alone, so the clones'
# nets get no buffers of their own.
# A level may add options of the tree builder (cts_options in its setup).
if {![info exists cts_options]} {
  set cts_options {}
}
if {[info exists clock_trunk_buffer]} {
  set tree_root [build_clock_trunk core_clk $clock_trunk_buffer $clock_trunk_reach]
  # A trunk wider than the default takes an odd multiple of it, since M4
  # to M7 must not be an even multiple wide (M4.W.3 and M5.W.3, run V13).
  if {![info exists clock_trunk_width]} {
    set clock_trunk_width *1
  }
  create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
  foreach net [[block] getNets] {
    if {[string match clock_trunk_* [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
  lappend cts_options -clk_nets $tree_root
}
# Lone leaves get chains of their own, fitted with the partitions' (top).
if {[info exists clock_lone_leaf_radius]} {
  lappend partition_clock_pins {*}[detach_lone_leaves $tree_root core_clk $clock_lone_leaf_radius \
    $clock_lone_leaf_neighbours]
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The platform's clock wire estimate is far above M5's resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
# A level with clock_level_fanout builds the levels between trunk and
# leaves itself, so that every leaf ends the same number of buffers down.
if {[info exists clock_level_fanout]} {
  build_clock_levels $tree_root $clock_level_fanout $clock_trunk_buffer
  # Further clocks (the top's ring_clk) get leaves and levels straight
  # from their ports.
  if {[info exists clock_other_ports]} {
    foreach port_name $clock_other_ports {
      cluster_free_registers $port_name $clock_gate_cluster_size $clock_gate_cluster_span $clock_leaf_buffer \
        ${port_name}_leaf
      build_clock_levels [[[[block] findBTerm $port_name] getNet] getName] $clock_level_fanout \
        $clock_trunk_buffer ${port_name}_level
    }
  }
} else {
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -repair_clock_nets {*}$cts_options
}
# A level may bound the tree's wires more tightly than the builder's own
# repair does (clock_max_wire_length in um, top only).
if {[info exists clock_max_wire_length]} {
  repair_clock_nets -max_wire_length $clock_max_wire_length
}
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
# Trunk to the partitions (top)
# --------------------------------------------------------------------------
if {[llength $partition_clock_pins] > 0} {
  remove_port_clock_buffers core_clk
}
estimate_parasitics -placement
# Gated branches lined up with the free tree (gated_clock_buffer, top only)
if {[info exists gated_clock_buffer]} {
  balance_gated_clocks core_clk $gated_clock_buffer
}
drive_partition_clocks $partition_clock_pins $block_libraries $trunk_buffer $trunk_stage_reach

# --------------------------------------------------------------------------
# Leaves lined up (clock_pad_buffer)
# --------------------------------------------------------------------------
if {[info exists clock_pad_buffer]} {
  balance_clock_leaves $clock_pad_buffer $clock_pad_tolerance
}

# --------------------------------------------------------------------------
# Macro clocks from an earlier point of the tree
# --------------------------------------------------------------------------
# With a trunk, each register file gets a branch of its own from the
# trunk's end, fitted to the register files' advance.
estimate_parasitics -placement
if {[info exists clock_trunk_buffer]} {
  branch_macro_clocks $macro_clock_pins $tree_root $macro_clock_lead $clock_trunk_buffer $clock_trunk_reach
} else {
  hang_macro_clocks $macro_clock_pins $macro_clock_lead $macro_clock_buffer $macro_buffer_delay
}
estimate_parasitics -placement
detailed_placement

# --------------------------------------------------------------------------
# Leaves and register file branches fitted at global route
# --------------------------------------------------------------------------
# A level with clock_global_rounds routes the clock nets with the rest and
# splits, pads and refits the tree on those parasitics. The placement
# estimate misses the routed upper levels (run V13: 30.5 ps of flop skew
# estimated, 61 ps extracted). Its repair is left to the global-route
# stage, on the same parasitics: the resizer stops with EST-0104 in a
# session whose netlist was edited under them (run C8).
set tree_parasitics placement
if {[info exists clock_global_rounds]} {
  fit_tree_on_global_route $tree_root $clock_global_rounds $clock_leaf_slew $clock_pad_buffer \
    $clock_pad_buffers $clock_global_tolerance $macro_clock_lead $clock_trunk_buffer $clock_level_fanout \
    $clock_trunk_buffer
  set tree_parasitics global_routing
  # The partitions' chains follow the top's tree as routed (top).
  if {[llength $partition_clock_pins] > 0} {
    fit_partition_clocks_on_global_route $partition_clock_pins $block_libraries $trunk_buffer \
      $trunk_stage_reach $clock_pad_buffer $clock_global_tolerance $clock_global_rounds
  }
}

# --------------------------------------------------------------------------
# Scan enable over the gate clones
# --------------------------------------------------------------------------
# A gate clone joins its original's scan-enable leaf net, so that a leaf of
# the placement's fanout tree grew to 43 loads and 19 SE pins of clones
# read up to 383.5 ps of slew, against 320 (run V15). The tree is built
# again over every sink now that the gates are final, below the port's
# kept buffer.
set scan_root [[[block] findBTerm scan_en] getNet]
if {[$scan_root isDoNotTouch]} {
  foreach iterm [$scan_root getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set scan_root [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
build_fanout_tree scan_en $fanout_buffer $fanout_limit [$scan_root getName]
detailed_placement
if {$tree_parasitics eq "global_routing"} {
  global_route -allow_congestion -congestion_iterations 10
}

# The tree before repair, for the record
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -$tree_parasitics
report_clock_tree $stage.tree.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage.tree_hold_fast.rpt
write_db [file rootname $::env(OUTPUT_DB)]_tree.odb

# --------------------------------------------------------------------------
# Timing repair with port budgets that follow the tree
# --------------------------------------------------------------------------
if {$tree_parasitics eq "placement"} {
  repair_design
  repair_timing -setup -verbose
  # A repair that runs out of buffers leaves its misses for the reports.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    utl::warn FLW 30 "hold repair stopped: $message"
  }
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
  repair_timing -setup -verbose
  detailed_placement
}
check_placement -verbose

# --------------------------------------------------------------------------
# Checks and reports
# --------------------------------------------------------------------------
global_connect
check_macros
check_supplies

write_db $::env(OUTPUT_DB)

estimate_parasitics -$tree_parasitics
report_clock_tree $stage.clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $stage.setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage.hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage.drv.rpt
report_cell_usage -verbose -file $stage.cells.rpt
write_figures $stage.figures cts
