# ==========================================================================
# write_netlist.tcl : Verilog netlist from a placed database
# ==========================================================================
# LEVEL=fbwc_top INPUT_DB=build/fbwc_top/3_place.odb OUTPUT=3_place.v \
#   [INGRESS_DIR=... SLICE_DIR=...] openroad -no_init -exit scripts/write_netlist.tcl
# The top's setup reads the partition LEFs from INGRESS_DIR and SLICE_DIR.

set repository [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set macro_masters {}
set block_lefs {}
set block_libraries {}
source $repository/flow/pnr/procs.tcl
source $repository/flow/$level/setup.tcl

if {[catch {
  read_level_lefs $platform_lef {R L SL} $macro_masters $block_lefs
  read_db $::env(INPUT_DB)
  write_verilog $::env(OUTPUT)
} message]} {
  puts "ERROR: cannot write the netlist of $::env(INPUT_DB): $message"
  exit 2
}
exit 0
