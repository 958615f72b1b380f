# ==========================================================================
# floorplan.tcl : fbwc_slice macro rows and pins
# ==========================================================================
# The quad bus enters on the west edge and the eviction bus leaves on the
# east edge. The storage macros stand in two rows along the north and south
# edges, with the tag and write logic in the band between them.

lassign [core_box_um] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]

# --------------------------------------------------------------------------
# Macro rows
# --------------------------------------------------------------------------
# Even data rows share write data bits 63:0 and odd rows bits 127:64, so each
# row of macros takes one half of the write data. The mask macro ends the
# north row, next to the strobe outputs.
set macros    [macros_of fakeregfile_128x64]
set mask_row  [lsearch -all -inline -nocase $macros *mask*]
set data_rows [lsearch -all -inline -not -nocase $macros *mask*]
if {[llength $mask_row] != 1 || [llength $data_rows] != 8} {
  utl::error FLW 10 "expected 8 data macros and 1 mask macro, found: $macros"
}

set south_row {}
set north_row {}
foreach name $data_rows index {0 1 2 3 4 5 6 7} {
  if {$index % 2 == 0} {
    lappend south_row $name
  } else {
    lappend north_row $name
  }
}
lappend north_row {*}$mask_row

set master [[[block] findInst [lindex $macros 0]] getMaster]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

# A strap pair in front of a pin edge takes the pins' way up to M5, and its
# via stacks down to the rails crowd M4 beside the pins (run R2: net2241
# shorted to VDD at a register file's pin edge). A macro therefore moves
# west, a site at a time, until no strap lies over its pin channel or within
# strap_clearance behind its pin edge.
proc clear_of_straps {edge} {
  global core_x1 strap_offset strap_width strap_spacing strap_pitch macro_halo pin_channel strap_clearance
  set x1 [expr {$edge - $macro_halo - $pin_channel}]
  set x2 [expr {$edge + $strap_clearance}]
  set first [expr {$core_x1 + $strap_offset - $strap_width / 2}]
  set pair  [expr {2 * $strap_width + $strap_spacing}]
  for {set k [expr {int(floor(($x1 - $first - $pair) / $strap_pitch))}]} \
      {$first + $k * $strap_pitch < $x2} {incr k} {
    set left [expr {$first + $k * $strap_pitch}]
    if {$left < $x2 && $left + $pair > $x1} {
      return 0
    }
  }
  return 1
}

# Pins face west into their own channel. The last macro of a row is flush
# with the east core edge, so that no row is left too short for a tap.
set site_width 0.054
foreach {row y} [list $south_row $core_y1 $north_row [expr {$core_y2 - $macro_height}]] {
  set pitch [expr {$core_width / [llength $row]}]
  set index 1
  foreach name $row {
    set sites [expr {int(floor(($index * $pitch - $macro_width) / $site_width + 1e-6))}]
    while {![clear_of_straps [expr {$core_x1 + $sites * $site_width}]]} {
      incr sites -1
    }
    place_macro_at $name [expr {$core_x1 + $sites * $site_width}] $y \
      [dict get $macro_orientations fakeregfile_128x64]
    add_pin_channel $name $pin_channel $macro_halo
    incr index
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# East and west pins stay in the band between the macro rows, where M4 is
# free. Clock, reset and scan use M5 in the middle channel of the south row.
set band_y1 [expr {$core_y1 + $macro_height + $macro_halo + 1.0}]
set band_y2 [expr {$core_y2 - $macro_height - $macro_halo - 1.0}]
set west_box [[[block] findInst [lindex $south_row 1]] getBBox]
set east_box [[[block] findInst [lindex $south_row 2]] getBBox]
set south_x1 [expr {[microns [$west_box xMax]] + $macro_halo + 1.0}]
set south_x2 [expr {[microns [$east_box xMin]] - $macro_halo - $pin_channel}]

set_io_pin_constraint -region left:$band_y1-$band_y2 \
  -pin_names [dict get $pin_sides west]
set_io_pin_constraint -region right:$band_y1-$band_y2 \
  -pin_names [dict get $pin_sides east]
set_io_pin_constraint -region bottom:$south_x1-$south_x2 \
  -pin_names [dict get $pin_sides south]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
