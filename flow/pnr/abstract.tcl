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

# The registers' mean clock latency at this corner, with its spread, which
# the parent's trunk lines up with the parent's own registers. The register
# files are left out, as in the sign-off's mean arrival.
set times {}
dict for {name time} [sink_latencies $::env(CORNER)] {
  set inst [[block] findInst [file dirname $name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    lappend times $time
  }
}
if {[llength $times] == 0} {
  utl::error FLW 46 "no register latency found for the view"
}
set stream [open $out_dir/${level}_$::env(VIEW).latency w]
puts $stream [format "core_clk mean %.1f min %.1f max %.1f registers %d" [mean $times] \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
close $stream
