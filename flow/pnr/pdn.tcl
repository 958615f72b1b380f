# ==========================================================================
# pdn.tcl : partition power grid
# ==========================================================================
# M1 rails and M2 followpins, vertical M5 straps and, where the partition
# routes M6, horizontal M6 straps. The straps on the partition's own top
# layer are its supply pins, so the parent joins them from the layer above
# without a via inside the partition's obstruction.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------
# M5 straps in um, a VDD and VSS pair each pitch. A level whose floorplan
# keeps its macros' pin edges clear of them sets its own.
foreach {name value} {strap_width 0.12 strap_spacing 0.072 strap_pitch 5.4 strap_offset 0.300} {
  if {![info exists $name]} {
    set $name $value
  }
}

define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
if {$top_routing_layer eq "M6"} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid core -layers {M5 M6}
}

# --------------------------------------------------------------------------
# Register files
# --------------------------------------------------------------------------
# Their VDD and VSS pins are horizontal M4 bars across the whole macro, and
# the M5 straps above take them with one via at every crossing.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
