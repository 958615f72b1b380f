# ==========================================================================
# abstract.tcl : partition LEF and timing views for the parent
# ==========================================================================
# VIEW selects the view: lef, or a corner (slow, fast) for its Liberty.

source [file join [file dirname [info script]] open.tcl]

set out_dir $::env(OUTPUT_DIR)
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
} else {
  estimate_parasitics -placement
  write_timing_model -scene $::env(VIEW) -library_name ${level}_$::env(VIEW) \
    -cell_name $level $out_dir/${level}_$::env(VIEW).lib
}
