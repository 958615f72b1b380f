# ==========================================================================
# open.tcl : read technology, libraries, design and constraints
# ==========================================================================
# Every stage sources this file with LEVEL, SDC and either NETLIST (first
# stage) or INPUT_DB set in the environment.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# The cell libraries, Vt flavours and dont_use list are the ones synthesis
# used. The shared file loops over a variable named level, so it comes first.
source $flow_dir/common/setup.tcl

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/pnr/procs.tcl
source $flow_dir/$level/setup.tcl
# Clock nets may be kept off the lowest layers (the top's long trunk).
if {![info exists clock_min_routing_layer]} {
  set clock_min_routing_layer $min_routing_layer
}

# --------------------------------------------------------------------------
# Liberty, slow and fast corners
# --------------------------------------------------------------------------
# A timing view is written in a session with its corner alone, since with
# both loaded every view gets the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
suppress_message STA 1212

# The FF SIMPLE library lacks some arcs of its SS twin (XOR/XNOR xp5 and x1,
# which are dont_use or resizable), so the corner mismatch is not reported.
suppress_message STA 1111

foreach corner $corners {
  foreach lib_file [corner_libs $corner] {
    read_liberty -corner $corner $lib_file
  }
}

# The register files ship a typical view only, so it serves both corners.
# The SDC derates it.
suppress_message STA 1140
foreach corner $corners {
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}
foreach corner $corners {
  foreach block_name [dict keys $block_libraries] {
    read_liberty -corner $corner [dict get $block_libraries $block_name $corner]
  }
}

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
read_level_lefs $lef_dir $vt_flavours $macro_masters $block_lefs

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $level
}

# Any warning while the SDC is read means a constraint that matches nothing
# or is malformed, which CI must not let through.
if {[info exists ::env(TIMING_MODEL_VIEW)]} {
  set ::timing_model_view 1
}
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {[llength $sdc_warnings] > 0} {
  utl::error FLW 1 "[llength $sdc_warnings] SDC warnings in $::env(SDC), first: [lindex $sdc_warnings 0]"
}

# --------------------------------------------------------------------------
# Parasitics estimate and cell use
# --------------------------------------------------------------------------
source $platform/setRC.tcl

# Synthesis bars the scan flops, which the flow itself swaps in. From then
# on they may be resized like any other cell.
set_dont_use [get_lib_cells [lsearch -all -inline -not $dont_use_cells SDF*]]
