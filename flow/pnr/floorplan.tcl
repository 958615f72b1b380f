# ==========================================================================
# floorplan.tcl : core, macros, pins, taps, grid and scan flops
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/scan.tcl

# --------------------------------------------------------------------------
# Scan flops
# --------------------------------------------------------------------------
# Swapped first, so that the core is sized from the scan netlist.
scan_replace scan_en

# --------------------------------------------------------------------------
# Core and die
# --------------------------------------------------------------------------
# placement_growth covers taps, repair buffers and resized cells, so that
# utilization lands on target after placement.
set areas [cell_areas]
if {[llength [info procs core_size]] > 0} {
  lassign [core_size $areas] core_w core_h
} else {
  set core_area [expr {([dict get $areas cells] * $placement_growth + [dict get $areas macros]) / $target_utilization}]
  if {[info exists core_height]} {
    set core_h $core_height
    set core_w [expr {$core_area / $core_h}]
  } else {
    set core_w [expr {sqrt($core_area / $core_aspect)}]
    set core_h [expr {$core_w * $core_aspect}]
  }
}
set core_w [expr {ceil($core_w / 0.054) * 0.054}]
set core_h [expr {ceil($core_h / 0.270) * 0.270}]
utl::info FLW 40 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  [dict get $areas cells] [dict get $areas macros] $core_w $core_h]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 [expr {$core_w + 2 * $core_margin}] [expr {$core_h + 2 * $core_margin}]] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_w}] [expr {$core_margin + $core_h}]]
source $platform/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros and pins
# --------------------------------------------------------------------------
source $flow_dir/$level/floorplan.tcl

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------
# The halo cuts the rows around every macro, which is its keep-out.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master  TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
if {![info exists pdn_script]} {
  set pdn_script pnr/pdn.tcl
}
source $flow_dir/$pdn_script

write_figures [file rootname $::env(OUTPUT_DB)].figures floorplan
write_db $::env(OUTPUT_DB)
