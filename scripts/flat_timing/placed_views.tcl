# ==========================================================================
# placed_views.tcl : netlist and estimated SPEF of a placed level
# ==========================================================================
# LEVEL=fbwc_slice INPUT_DB=build/fbwc_slice/3_place.odb \
#   OUTPUT_DIR=build/flat_timing/placed_views/fbwc_slice \
#   openroad -no_init -exit scripts/flat_timing/placed_views.tcl

set repository [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $repository/flow/common/setup.tcl

set level   $::env(LEVEL)
set out_dir $::env(OUTPUT_DIR)
set stage   [file rootname [file tail $::env(INPUT_DB)]]
file mkdir $out_dir

# The database carries its LEF. Partition cells of the top need no timing
# here, so only the cell and macro Liberty is read.
read_db $::env(INPUT_DB)
suppress_message STA 1212
foreach library [corner_libs slow] {
  read_liberty $library
}
foreach macro $level_macros($level) {
  read_liberty $lib_dir/$macro.lib
}
source $platform_dir/setRC.tcl

write_verilog $out_dir/$stage.v

# No SDC is read, so clock nets are estimated like any other net. The
# estimate stands in for every corner.
estimate_parasitics -placement -spef_file $out_dir/${stage}_slow.spef
foreach corner {typical fast} {
  file copy -force $out_dir/${stage}_slow.spef $out_dir/${stage}_$corner.spef
}
