# ==========================================================================
# floorplan.tcl : fbwc_top partitions, channels and pins
# ==========================================================================
# Data flows west to east: quad pins, ingress column, the 2x2 block of
# slices, then the east column of the top's own logic with the AXI pins.
# Slices 0 and 2 stand west of the centre (south, north), 1 and 3 east.

lassign [core_box_um] core_x1 core_y1 core_x2 core_y2
set middle_y [expr {($core_y1 + $core_y2) / 2.0}]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
set ingress [lindex [macros_of fbwc_ingress] 0]
set slices  [macros_of fbwc_slice]
if {$ingress eq "" || [llength $slices] != 4} {
  utl::error FLW 13 "expected one ingress and four slices"
}
set ingress_master [[[block] findInst $ingress] getMaster]
set slice_master   [[[block] findInst [lindex $slices 0]] getMaster]
set ingress_w [microns [$ingress_master getWidth]]
set ingress_h [microns [$ingress_master getHeight]]
set slice_w   [microns [$slice_master getWidth]]
set slice_h   [microns [$slice_master getHeight]]

set ingress_x [expr {$core_x1 + $edge_gap}]
set west_x    [expr {$ingress_x + $ingress_w + $channel}]
set east_x    [expr {$west_x + $slice_w + $channel}]
set south_y   [expr {$middle_y - $channel / 2.0 - $slice_h}]
set north_y   [expr {$middle_y + $channel / 2.0}]

place_macro_at $ingress $ingress_x [expr {$middle_y - $ingress_h / 2.0}] \
  [dict get $macro_orientations fbwc_ingress] $partition_pin_pitch
foreach name $slices {
  regexp {(\d+)$} $name -> number
  set x [expr {$number % 2 == 0 ? $west_x : $east_x}]
  set y [expr {$number < 2 ? $south_y : $north_y}]
  place_macro_at $name $x $y [dict get $macro_orientations fbwc_slice] $partition_pin_pitch
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Quad and flush pins face their ingress pins straight across, on the same
# layer and track.
set ingress_inst [[block] findInst $ingress]
foreach name [ports_matching [dict get $pin_sides west]] {
  set iterm [$ingress_inst findITerm $name]
  if {$iterm eq "NULL"} {
    utl::error FLW 14 "port $name has no ingress pin"
  }
  set box [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set width [microns [$layer getWidth]]
  place_pin -pin_name $name -layer [$layer getName] \
    -location [list 0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -pin_size [list [expr {4 * $width}] $width] -force_to_die_boundary
}

# core_clk enters under the channel between the slice columns, so that no
# partition pin is more than 190 um of channel from it. Beside the ingress
# (run K6), slice 3's pin was 307 um away, and its chain alone took 263 ps
# of the 590 ps at SS (run H2). The reset and scan pins stay under the
# channel beside the ingress.
set clock_x [expr {$west_x + $slice_w + $channel / 2.0}]
set service_x [expr {$ingress_x + $ingress_w + $channel / 2.0}]
set_io_pin_constraint -region bottom:[expr {$clock_x - 1.0}]-[expr {$clock_x + 1.0}] \
  -pin_names core_clk
set_io_pin_constraint -region bottom:[expr {$service_x - 30.0}]-[expr {$service_x + 30.0}] \
  -pin_names {core_rst_n scan_*}
set_io_pin_constraint -region right:* -pin_names [dict get $pin_sides east]
set_io_pin_constraint -region top:*   -pin_names [dict get $pin_sides north]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks
