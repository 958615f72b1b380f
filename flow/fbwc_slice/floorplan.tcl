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

# Pins face west into their own channel. The last macro of a row is flush
# with the east core edge, so that no row is left too short for a tap.
foreach {row y} [list $south_row $core_y1 $north_row [expr {$core_y2 - $macro_height}]] {
  set pitch [expr {$core_width / [llength $row]}]
  set index 1
  foreach name $row {
    place_macro_at $name [expr {$core_x1 + $index * $pitch - $macro_width}] $y \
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
set south_pitch [expr {$core_width / [llength $south_row]}]
set south_x1 [expr {$core_x1 + 2 * $south_pitch + $macro_halo + 1.0}]
set south_x2 [expr {$core_x1 + 3 * $south_pitch - $macro_width - $macro_halo - $pin_channel}]

set_io_pin_constraint -region left:$band_y1-$band_y2 \
  -pin_names [dict get $pin_sides west]
set_io_pin_constraint -region right:$band_y1-$band_y2 \
  -pin_names [dict get $pin_sides east]
set_io_pin_constraint -region bottom:$south_x1-$south_x2 \
  -pin_names [dict get $pin_sides south]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
