# ==========================================================================
# pdn.tcl : fbwc_ingress power grid with straps over the register files
# ==========================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Standard cell grid
# --------------------------------------------------------------------------
# The M6 straps are the partition's supply pins. The M5 pairs start at the
# core's edge, so that a pair stands just inside the row ends in front of
# every register file's pin edge. At the shared offset of 0.3 um the east
# macros' pairs fell on their halos, and clock buffers at those row ends
# were fed along 5 um of M1 and M2 rail.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.0
# One more pair 2.1 um west of the east macros' halos, since the halos
# cut the VDD strap in front of them, and one at the east edge of the
# logic strips, where the register file branches start beside the clock
# pin (run V49: 1.77% of drop there, 2.4 to 4 um from the last pair).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.3 -offset 84.2 \
  -number_of_straps 2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# Register files
# --------------------------------------------------------------------------
# Each register file draws several milliwatts through its 18 pairs of M4
# bars. With only the core straps above, one or two M5 pairs crossed each
# bar, and the drop at the macros was over the partition's share (run V11).
# Four more pairs cover each macro, the first 1 um inside its west edge so
# that none lies over the pin column.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
