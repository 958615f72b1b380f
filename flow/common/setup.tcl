# ===========================================================================
# setup.tcl : shared settings for every level of the flow
# ===========================================================================

# ---------------------------------------------------------------------------
# Project and platform
# ---------------------------------------------------------------------------

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef
set build_dir    $project_root/build

# ---------------------------------------------------------------------------
# Levels, macros and hardened partitions
# ---------------------------------------------------------------------------

set levels     {fbwc_ingress fbwc_slice fbwc_top}
set partitions {fbwc_ingress fbwc_slice}

set level_macros(fbwc_ingress) {fakeregfile_64x64}
set level_macros(fbwc_slice)   {fakeregfile_128x64}
set level_macros(fbwc_top)     {}

set level_blocks(fbwc_ingress) {}
set level_blocks(fbwc_slice)   {}
set level_blocks(fbwc_top)     $partitions

# ---------------------------------------------------------------------------
# Standard cells
# ---------------------------------------------------------------------------

# RVT comes first: it gives the flops, clock buffers, ties and the scan swap.
# LVT serves the logic. SLVT stays out of synthesis (at most 25% of cells).
set vt_flavours {R L}

set cell_suffix(R)  _ASAP7_75t_R
set cell_suffix(L)  _ASAP7_75t_L
set vt_name(R)      RVT
set vt_name(L)      LVT

set corner_tag(slow)    SS
set corner_tag(typical) TT
set corner_tag(fast)    FF

# One list of Liberty files for a corner (slow, typical or fast)
proc corner_libs {corner} {
  global lib_dir vt_flavours vt_name corner_tag
  set tag $corner_tag($corner)
  set libs {}
  foreach vt $vt_flavours {
    set name $vt_name($vt)
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_${tag}_nldm_220123.lib
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_${tag}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${name}_${tag}_nldm_211120.lib.gz
    }
  }
  return $libs
}

set tie_high_cell  TIEHIx1_ASAP7_75t_R
set tie_low_cell   TIELOx1_ASAP7_75t_R
set buffer_cell    BUFx2_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R

# The platform bars the xp and x1p sizes, scan flops and clock gates. Flops
# without a scan twin (SDFH) are barred too, so that every flop can be swapped.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
  DFFASRHQNx1*
  DHL*
  DLL*
}

# ---------------------------------------------------------------------------
# Clocks and constraints
# ---------------------------------------------------------------------------

set core_period_ps 1000
set ring_period_ps 10000

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set fanout_buffer BUFx8_ASAP7_75t_L
set fanout_limit  24

# ---------------------------------------------------------------------------
# Clock tree and hold
# ---------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_lead   50
set macro_clock_buffer BUFx4_ASAP7_75t_L
set macro_buffer_delay 20
# The top's trunk to the partition clock pins: buffer and spacing in um
set trunk_buffer       BUFx12_ASAP7_75t_L
set trunk_stage_reach  80.0
# Corner at which the trunk lines the partitions' mean latency up with the top's
set trunk_corner       fast
set hold_margin        10
set hold_buffer_percent 40

# Mode files: func is the flow's, with scan_en left free outside sign-off.
foreach level $levels {
  set sdc_file($level,func)  $project_root/constraints/${level}_func.sdc
  set sdc_file($level,shift) $project_root/constraints/${level}_shift.sdc
}

# ---------------------------------------------------------------------------
# Synthesis results
# ---------------------------------------------------------------------------

foreach level $levels {
  set synth_netlist($level) $build_dir/$level/$level.synth.v
}

# ---------------------------------------------------------------------------
# Routing and fill
# ---------------------------------------------------------------------------

set route_adjustments {M2 0.25 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.2}
set route_iterations  10
# Each flavour fills with its own cells, since the implant layers differ.
set filler_cells {}
foreach flavour $vt_flavours {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${filler}$cell_suffix($flavour)
  }
}
