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

# Views from a database with a clock tree carry its latency. Placed ones
# keep ideal clocks, since an unbuffered clock net would put its delay into
# every arc. Routed ones carry the extracted parasitics.
if {![string match 3_* [file tail $::env(INPUT_DB)]]} {
  set_propagated_clock [all_clocks]
}
set spef_file [file rootname $::env(INPUT_DB)].spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$::env(VIEW) -cell_name $level $out_dir/${level}_$::env(VIEW).lib
