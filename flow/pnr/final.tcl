# ==========================================================================
# final.tcl : extraction, netlist, reports of the routed level
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------
# Written before extraction: extract_parasitics drops the detailed
# router's min-area patches from the wires (sign-off routing found 8,931
# Min_Area misses on M2 and M3 of a database written after it).
write_db $::env(OUTPUT_DB)
write_def $stage.def
write_verilog $stage.v

# --------------------------------------------------------------------------
# Extraction
# --------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
foreach corner {slow typical fast} {
  file delete ${stage}_$corner.spef
  file link -symbolic ${stage}_$corner.spef [file tail $stage.spef]
}
foreach corner $corners {
  read_spef -corner $corner $stage.spef
}
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
report_clock_tree $stage.clock.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} > $stage.setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded > $stage.hold_fast.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $stage.hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage.drv.rpt
report_cell_usage -verbose -file $stage.cells.rpt
write_figures $stage.figures final
