# ==========================================================================
# abstract.tcl : partition LEF and timing views for the parent
# ==========================================================================
# VIEW selects the view: lef, or a corner (SS, TT, FF) for its Liberty.

set view_corners {SS slow TT typical FF fast}
if {$::env(VIEW) ne "lef"} {
  set ::env(CORNER) [dict get $view_corners $::env(VIEW)]
}
source [file join [file dirname [info script]] open.tcl]

set out_dir $::env(OUTPUT_DIR)
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
  exit
}

# Routed views carry the tree and the extracted parasitics. Placed ones
# keep ideal clocks, since an unbuffered clock net would put its delay into
# every arc.
set spef_file [file rootname $::env(INPUT_DB)].spef
if {[file exists $spef_file]} {
  set_propagated_clock [all_clocks]
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$::env(VIEW) -cell_name $level $out_dir/${level}_$::env(VIEW).lib
