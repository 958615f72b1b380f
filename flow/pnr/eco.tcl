# ==========================================================================
# eco.tcl : timing repair and incremental route of a routed level
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl
source $flow_dir/pnr/eco_route.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Extraction drops the router's patches from the wires (final.tcl), and
# this session's database is routed on, so the routed level is extracted
# in a session of its own.
set ::env(OUTPUT_SPEF) $stage.spef
exec [auto_execok openroad] -threads [thread_count] -no_init -exit -log ${stage}_extract.log \
  $flow_dir/pnr/extract.tcl >@ stdout 2>@ stderr
unset ::env(OUTPUT_SPEF)

# The fill goes before any parasitics are set, since removed after them it
# leaves the resizer inconsistent (EST-0104). The global router's window
# opens ahead of every edit (eco_route.tcl).
remove_fillers
set snapshot [eco_snapshot]
eco_route_start

# A level may set eco_wire_edits in flow/LEVEL/eco_stage.tcl. Its clock gates
# over the clock slew limit then get their clones, and its routed nets over a
# limit their buffers (wire_edits.tcl), here on the routed extraction, so
# that the repair below sees them and one route takes both. Each wire stage
# run after a repair stage costs the level a route pass (30 to 35 minutes on
# the ingress, run E33) and can move hold after the repair (run V51).
set eco_stage_file [file join $flow_dir $::env(LEVEL) eco_stage.tcl]
if {[file exists $eco_stage_file]} {
  source $eco_stage_file
}
set wire_edits [expr {[info exists eco_wire_edits] && $eco_wire_edits}]
set spef $stage.spef
if {$wire_edits} {
  source $flow_dir/pnr/wire_edits.tcl
  set gate_clones [wire_gate_clones $stage $eco_enable_buffer]
  set spef [wire_kept_spef $stage $snapshot]
}

# Nets that the repair edits are estimated from placement, and the rest
# keep their extraction.
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $spef
}
# The port budgets count from the register nearest the mean latency, which
# is chosen when the SDC is read: read it again on the extracted parasitics,
# as final.tcl and the sign-off do.
read_sdc $::env(SDC)

# Endpoint pins under a slack in ps
proc failing_endpoints {side corner limit} {
  set pins {}
  foreach path_end [sta::find_timing_paths -path_delay $side -corner $corner -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  return $pins
}

proc timing_line {label} {
  puts [format "eco: %-7s setup %s ps at slow (%d endpoints under 0), hold %s ps at fast (%d under 0),\
    %d slew and %d capacitance misses" $label \
    [slack_ps [sta::worst_slack_scene slow max]] [llength [failing_endpoints max slow 0]] \
    [slack_ps [sta::worst_slack_scene fast min]] [llength [failing_endpoints min fast 0]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc cell_pin {pin lib_pin_name} {
  foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $candidate lib_pin_name] eq $lib_pin_name} {
      return $candidate
    }
  }
  return ""
}

proc pins_centre {pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [microns [expr {$sum_x / [llength $pins]}]] [microns [expr {$sum_y / [llength $pins]}]]]
}

timing_line before
if {$wire_edits} {
  set wire_buffers [wire_limit_buffers $eco_wire_buffer eco_limit]
  puts "eco: $gate_clones clock gate clones and $wire_buffers wire buffers ahead of the repair"
  timing_line wire
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Hold is repaired with a smaller margin than before routing, since the
# parasitics are now extracted and every buffer is routed again here. The
# resizer estimates the nets of every cell it changes from placement, also
# where the route stays (Vt swaps), and run E9 read up to 19 ps less setup
# slack after routing than the estimate, so setup is repaired to a margin.
set eco_hold_margin  2
set eco_setup_margin 20

# Buffer removal merges nets, which the incremental global router cannot
# follow (GRT-0703), so the resizer only adds and resizes.
repair_design -verbose
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose

# Setup misses that sizing leaves sit on port paths into flops clocked
# ahead of the mean latency that the port budgets count from (run C0).
# Their clock pins get a buffer of their own on each leaf net, where the
# failing input's hold and the paths they launch can spare its delay (in
# ps, at the fast and the slow corner). Hold at their scan inputs is left to
# the hold repair. A flop is delayed once, so that no chain grows.
set skew_buffer    BUFx2_ASAP7_75t_R
set skew_cost_fast 15
set skew_cost_slow 30
set skew_rounds    3
set index 0
for {set round 1} {$round <= $skew_rounds} {incr round} {
  set skewed {}
  foreach pin [failing_endpoints max slow 0] {
    set clock_pin [cell_pin $pin CLK]
    set output_pin [cell_pin $pin QN]
    if {$clock_pin eq "" || $output_pin eq ""} {
      continue
    }
    set clock_net [get_full_name [get_nets -of_objects $clock_pin]]
    if {[string match eco_skew_* $clock_net] || [get_property $pin slack_min] < $eco_hold_margin + $skew_cost_fast
        || [get_property $output_pin slack_max] < 2 * $skew_cost_slow} {
      continue
    }
    dict lappend skewed $clock_net $clock_pin
  }
  if {[dict size $skewed] == 0} {
    break
  }
  dict for {net pins} $skewed {
    incr index
    insert_buffer -buffer_cell $skew_buffer -load_pins $pins -location [pins_centre $pins] \
      -buffer_name eco_skew_$index -net_name eco_skew_${index}_net
  }
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -verbose
}
puts "eco: $index clock buffers for skew"

if {[catch {repair_timing -hold -hold_margin $eco_hold_margin -verbose} message]} {
  utl::warn FLW 71 "hold repair stopped: $message"
}
timing_line repair

# The resizer can leave a few hold endpoints (RSZ-0064). Each gets a buffer
# of its own in front of it where setup can spare the delay (ps).
set hold_buffer_room 30
set index 0
set skipped {}
foreach pin [failing_endpoints min fast 0] {
  if {[get_property $pin slack_max] < $hold_buffer_room} {
    lappend skipped [get_full_name $pin]
    continue
  }
  incr index
  insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [pins_centre [list $pin]] \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
}
puts "eco: $index hold buffers inserted by pin, [llength $skipped] endpoints without setup room: $skipped"

# Setup and hold moves can leave a slew miss behind the first repair (run
# V24: _14441_/B at 327 ps at SS, after seven nets were repaired).
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design -verbose
}
timing_line after

# --------------------------------------------------------------------------
# Placement of the new and resized cells
# --------------------------------------------------------------------------
set new_cells [eco_new_cells $snapshot]
set resized_cells [eco_resized_cells $snapshot]
set flavour_swaps 0
dict for {name entry} [dict get $snapshot cells] {
  set inst [[block] findInst $name]
  if {$inst ne "NULL" && [lindex $entry 0] ne [[$inst getMaster] getName]} {
    incr flavour_swaps
  }
}
set removed 0
dict for {name entry} [dict get $snapshot cells] {
  if {[[block] findInst $name] eq "NULL"} {
    incr removed
  }
}
incr flavour_swaps -[llength $resized_cells]
puts "eco: [llength $new_cells] cells added, [llength $resized_cells] resized, $flavour_swaps Vt swaps,\
  $removed removed"
eco_legalize [concat $new_cells $resized_cells] $new_cells
write_figures $stage.figures eco

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------
eco_route [eco_touched_nets $snapshot]
