# ==========================================================================
# eco_wire.tcl : buffers and gate clones on routed nets over a limit
# ==========================================================================
# The ECO stage's repair estimates the nets that it edits from placement,
# and it leaves a net whose loads are already routed as it is: a long route
# on the lower layers can then break the slew limit at its far loads while
# the estimate meets it (run E16: four nets of 116 to 118 um, up to 347.9 ps
# at the slow corner against 320, with 78 to 230 ps at their drivers). Here
# each net over a limit on the routed extraction gets a buffer halfway from
# its driver to the loads over the limit, which the buffer then drives; the
# new cells are legalized and the touched nets routed again by the ECO
# stage's route passes (eco_route.tcl). With no net over a limit, the
# database passes through unchanged.

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl
source $flow_dir/pnr/eco_route.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# A buffer of the faster flavour, as the Vt stage gives the drivers of such
# nets, strong enough for half of a 120 um route.
set wire_buffer BUFx4_ASAP7_75t_L

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Extracted in a session of its own, as in the ECO stage, since this
# session's database is routed on.
set ::env(OUTPUT_SPEF) $stage.spef
exec [auto_execok openroad] -threads [thread_count] -no_init -exit -log ${stage}_extract.log \
  $flow_dir/pnr/extract.tcl >@ stdout 2>@ stderr
unset ::env(OUTPUT_SPEF)

remove_fillers
set snapshot [eco_snapshot]
eco_route_start

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
# Clock gates over the clock slew limit, before any parasitics are set, then
# nets over the slew or the capacitance limit on the routed extraction
# without the nets that the clones touched (wire_edits.tcl).
source $flow_dir/pnr/wire_edits.tcl
set gate_clones [wire_gate_clones $stage]
set spef [wire_kept_spef $stage $snapshot]
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}
read_sdc $::env(SDC)
set index [wire_limit_buffers $wire_buffer eco_wire]

if {$index == 0 && $gate_clones == 0} {
  # Nothing to repair: the routed database passes through.
  unset ::eco_route_open
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file mtime $::env(OUTPUT_DB) [clock seconds]
  exit
}

puts [format "eco_wire: after, setup %s ps at slow, hold %s ps at fast, %d slew and %d capacitance misses\
  on placement estimates of the new nets" \
  [slack_ps [sta::worst_slack_scene slow max]] [slack_ps [sta::worst_slack_scene fast min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# --------------------------------------------------------------------------
# Placement and route
# --------------------------------------------------------------------------
set new_cells [eco_new_cells $snapshot]
puts "eco_wire: [llength $new_cells] cells added"
eco_legalize $new_cells $new_cells
write_figures $stage.figures eco

# eco_route reads the input's router markers beside the database named as
# INPUT_DB. A Vt stage keeps the routing of the round before it and writes
# no marker report, so the stage is given the routed round's database as
# MARKERS_DB.
if {[info exists ::env(MARKERS_DB)]} {
  set ::env(INPUT_DB) $::env(MARKERS_DB)
}
if {![file exists [file rootname $::env(INPUT_DB)].drc.rpt]} {
  utl::error FLW 97 "eco_wire: no router marker report beside [file tail $::env(INPUT_DB)]"
}
eco_route [eco_touched_nets $snapshot]
