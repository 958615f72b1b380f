# ==========================================================================
# pdn.tcl : top power grid and partition connections
# ==========================================================================
# M1 rails, M2 followpins and M5 to M7 straps in the top's own area, and a
# mesh on M8 and M9 fed from bumps. The slices' supply pins are M5 straps,
# taken by M6 straps above them; the ingress pins are M6 straps, taken by
# M7 straps. No top via lands inside a partition's obstruction.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Top grid
# --------------------------------------------------------------------------
# The deck wants 45 nm between V6 cuts and 80 nm between V8 cuts, wider than
# pdngen's default arrays, so both connections get a cut pitch. M8 and M9
# carry no signals and are drawn at half density.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 5.000
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 6.4  -offset 5.000
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# A partition's grid takes over from the core grid within grid_halo of the
# partition. The rows are cut at macro_halo (floorplan), so the last row
# beside a partition keeps its outer rail there. With the grid halo equal
# to the row cut, the core grid's M5 straps stopped short of that rail,
# and the VDD rail of the last row below the south slices (y 11.61 um) and
# the VSS rail of the first row above the north slices (y 239.76 um) met
# a strap only in the channels between the partitions, 118.8 um apart:
# run V28 read 8.14% static drop on VDD there, under three trunk buffers.
# With 0.2 um less halo every rail segment of the top meets a strap within
# 30 um (grid trial on run T6's floorplan), and no via stays out.
set grid_halo [expr {$macro_halo - 0.2}]

# Static IR analysis draws a partition's current from the centre of each of
# its supply pin shapes. The straps over a partition are therefore placed
# from its pins, with every VSS and VDD pair straddling the pins' centre
# line, so that each pin's load meets a via there instead of running along
# the pin. A strap's centre lies at the partition's origin plus the offset
# plus a whole number of pitches, VSS first.

proc pin_centre {master net} {
  set mterm [$master findMTerm $net]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# slices
set slice_master [[ord::get_db] findMaster fbwc_slice]
lassign [pin_centre $slice_master VDD] vdd_x pin_row
lassign [pin_centre $slice_master VSS] vss_x
set pin_column [expr {$vdd_x - fmod($vdd_x - $vss_x, 5.4) / 2.0}]

define_pdn_grid -name slices -macro -cells fbwc_slice -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid slices -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -starts_with GROUND \
  -offset [expr {fmod($pin_row - (0.288 + 0.096) / 2, 5.4)}]
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -starts_with GROUND \
  -offset [expr {fmod($pin_column - (0.544 + 0.128) / 2, 5.4)}]
add_pdn_stripe -grid slices -layer M8 -width 1.6   -spacing 1.6   -pitch 6.4 -starts_with GROUND \
  -offset [expr {fmod($pin_row - (1.6 + 1.6) / 2, 6.4)}]
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid slices -layers {M7 M8}
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

# ingress
set ingress_master [[ord::get_db] findMaster fbwc_ingress]
lassign [pin_centre $ingress_master VDD] pin_column

define_pdn_grid -name ingress -macro -cells fbwc_ingress -voltage_domains CORE \
  -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid ingress -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -starts_with GROUND \
  -offset [expr {fmod($pin_column - (0.544 + 0.128) / 2, 10.8)}]
add_pdn_connect -grid ingress -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid ingress -layers {M7 M8}

pdngen
