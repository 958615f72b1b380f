# ==========================================================================
# floorplan.tcl : fbwc_ingress port bands, macro rows and pins
# ==========================================================================
# Quads enter on the west edge and leave as quad buses on the east edge.
# Each port owns a band of the column (port 0 south), with its quad pins on
# the west edge of the band and its three buffer macros in one row. The
# logic strips between the rows carry input stages, compare, allocator and
# crossbar from west to east.

lassign [core_box_um] core_x1 core_y1 core_x2 core_y2
set core_width  [expr {$core_x2 - $core_x1}]
set column_height [expr {$core_y2 - $core_y1}]

# --------------------------------------------------------------------------
# Macro rows
# --------------------------------------------------------------------------
set macros [macros_of fakeregfile_64x64]
set master [[[block] findInst [lindex $macros 0]] getMaster]
set macro_width  [microns [$master getWidth]]
set macro_height [microns [$master getHeight]]

set port_rows {}
foreach name $macros {
  if {![regexp {g_port\\?\[(\d)\\?\]} $name -> port]} {
    utl::error FLW 11 "macro $name belongs to no port"
  }
  dict lappend port_rows $port $name
}
if {[dict size $port_rows] != 4} {
  utl::error FLW 12 "expected four ports of macros, found: $macros"
}

# Rows of ports 0 and 3 are flush with the south and north core edges, the
# other two spread evenly between. Pins face west into their own channel,
# and the last macro of a row is flush with the east core edge.
set row_step [expr {($column_height - $macro_height) / 3.0}]
set pitch    [expr {$core_width / 3.0}]
set row_y    {}
foreach port {0 1 2 3} {
  set y [expr {$core_y1 + $port * $row_step}]
  lappend row_y $y
  set index 1
  foreach name [lsort -dictionary [dict get $port_rows $port]] {
    place_macro_at $name [expr {$core_x1 + $index * $pitch - $macro_width}] $y \
      [dict get $macro_orientations fakeregfile_64x64]
    add_pin_channel $name $pin_channel $macro_halo
    incr index
  }
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Quad pins sit on the west edge of their port's band. On the east edge
# the macro rows are flush, so pins stay in the logic strips: quad buses 0
# and 1 (south slices) in the south half, 2 and 3 in the north half.
set band_height [expr {$column_height / 4.0}]
foreach port {0 1 2 3} {
  set y1 [expr {$core_y1 + $port * $band_height + 1.0}]
  set y2 [expr {$core_y1 + ($port + 1) * $band_height - 1.0}]
  set_io_pin_constraint -region left:$y1-$y2 -pin_names "quad${port}_*"
}
set middle [expr {($core_y1 + $core_y2) / 2.0}]
set_io_pin_constraint -region left:[expr {$middle - 4.0}]-[expr {$middle + 4.0}] \
  -pin_names {flush_req flush_done}
set_io_pin_constraint -region right:$core_y1-$middle -pin_names {qbus0_* qbus1_*}
set_io_pin_constraint -region right:$middle-$core_y2 -pin_names {qbus2_* qbus3_*}
# The clock joins the status pins in the middle, level with the channel
# between the slice rows, along which the top's trunk turns east.
set_io_pin_constraint -region right:[expr {$middle - 6.0}]-[expr {$middle + 6.0}] \
  -pin_names {accept_enable flush_pending flush_complete ingress_idle quad_count* core_clk}

# Reset and scan on M5 in the channel west of the last south macro, nearest
# the die centre.
set south_x1 [expr {$core_x1 + 2 * $pitch + $macro_halo + 1.0}]
set south_x2 [expr {$core_x1 + 3 * $pitch - $macro_width - $macro_halo - $pin_channel}]
set_io_pin_constraint -region bottom:$south_x1-$south_x2 -pin_names [dict get $pin_sides south]

set exclusions {}
foreach y $row_y {
  lappend exclusions -exclude right:[expr {$y - $macro_halo}]-[expr {$y + $macro_height + $macro_halo}]
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$exclusions
