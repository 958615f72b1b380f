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
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $stage.spef
}
read_sdc $::env(SDC)

# --------------------------------------------------------------------------
# Clock gates over the clock slew limit
# --------------------------------------------------------------------------
# A clock gate drives its registers directly. The 22 key registers of an
# ingress queue entry spread over up to 21 by 26 um, and their far clock
# pins read up to 79.2 ps of slew at TT against sign-off's 60 (run V46).
# The gates over the limit of clock_slew.tcl, read at TT in a session of
# its own, each give the half of their registers away from them to a
# clone beside that half.
set ::env(SPEF) $stage.spef
set ::env(OUTPUT_LIST) ${stage}_clock_gates.txt
set ::env(CORNER) typical
exec [auto_execok openroad] -threads [thread_count] -no_init -exit -log ${stage}_clock_slew.log \
  $flow_dir/pnr/clock_slew.tcl >@ stdout 2>@ stderr
unset ::env(SPEF) ::env(OUTPUT_LIST) ::env(CORNER)

proc group_centre {group} {
  set x 0
  set y 0
  foreach member $group {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set stream [open ${stage}_clock_gates.txt]
set gate_lines [split [string trim [read $stream]] "\n"]
close $stream
set gate_clones 0
foreach line $gate_lines {
  # The names keep their escaped brackets, so the line is not read as a list.
  if {![regexp {^(\S+)\s+(\S+)$} $line -> gate_name slew]} {
    continue
  }
  set gate [[block] findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 98 "eco_wire: no clock gate $gate_name"
  }
  set output [[$gate findITerm GCLK] getNet]
  set members {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $y]
    }
  }
  lassign [split_even $members 2] near far
  lassign [$gate getLocation] gate_x gate_y
  lassign [group_centre $near] near_x near_y
  lassign [group_centre $far] far_x far_y
  if {abs($near_x - $gate_x) + abs($near_y - $gate_y) > abs($far_x - $gate_x) + abs($far_y - $gate_y)} {
    lassign [list $far $near $far_x $far_y $near_x $near_y] near far near_x near_y far_x far_y
  }
  set clone [odb::dbInst_create [block] [$gate getMaster] "${gate_name}_split"]
  set net [odb::dbNet_create [block] "[$output getName]_split"]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $net
  foreach member $far {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  $clone setLocation $far_x $far_y
  $clone setPlacementStatus PLACED
  incr gate_clones
  puts [format "eco_wire: clock gate %s (%s ps at TT) gives %d of %d registers to a clone at (%.1f, %.1f)" \
    $gate_name $slew [llength $far] [llength $members] [microns $far_x] [microns $far_y]]
}
if {$gate_clones > 0} {
  global_connect
}

# --------------------------------------------------------------------------
# Nets over a limit
# --------------------------------------------------------------------------
# Pins over the slew or the capacitance limit at any loaded corner, by
# net. The violator list of report_check_types left out a pin that its
# list of the worst pins gives as violated (run V31's AOI21x1 at 23.15 fF
# against 23.04 at FF), so the worst pins are read as well.
set worst_pins 200

proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  array set keys {}
  set scenes [sta::parse_scenes_or_all keys]
  sta::report_slew_checks NULL $::worst_pins 0 0 $scenes max
  sta::report_capacitance_checks NULL $::worst_pins 0 0 $scenes max
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      utl::error FLW 92 "eco_wire: violator $pin_name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      utl::error FLW 93 "eco_wire: violator $pin_name has no net"
    }
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || [get_full_name $pin] ni [lmap known [dict get $nets $net_name] {get_full_name $known}]} {
      dict lappend nets $net_name $pin
    }
  }
  return $nets
}

proc pin_xy {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin ne "NULL"} {
    lassign [$db_pin getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  set port [sta::sta_to_db_port $pin]
  if {$port ne "NULL"} {
    foreach bpin [$port getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 94 "eco_wire: no location for [get_full_name $pin]"
}

set violators [limit_violators]
puts "eco_wire: [dict size $violators] nets over the slew or capacitance limit"
set index 0
dict for {net_name pins} $violators {
  set net [get_nets $net_name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 0} {
    set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
  }
  if {[llength $drivers] != 1} {
    utl::error FLW 95 "eco_wire: net $net_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  # The loads over the limit move to the buffer. A miss at the driver
  # itself (capacitance, or slew at its output) moves the far loads, those
  # beyond half the distance to the farthest one.
  lassign [pin_xy $driver] driver_x driver_y
  set loads {}
  if {[get_full_name $driver] in [lmap pin $pins {get_full_name $pin}]} {
    set distances {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lassign [pin_xy $load] x y
      lappend distances [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    set farthest [tcl::mathfunc::max 0 {*}[lmap entry $distances {lindex $entry 1}]]
    foreach entry $distances {
      if {[lindex $entry 1] > $farthest / 2} {
        lappend loads [lindex $entry 0]
      }
    }
  } else {
    set loads $pins
  }
  if {[llength $loads] == 0} {
    utl::error FLW 96 "eco_wire: net $net_name has no load pins to move"
  }
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [pin_xy $load] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
  incr index
  insert_buffer -buffer_cell $wire_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
    -buffer_name eco_wire_$index -net_name eco_wire_${index}_net
  puts [format "eco_wire: %s (%s) gives %d loads to eco_wire_%d at (%.1f, %.1f)" \
    $net_name [get_full_name $driver] [llength $loads] $index [microns $x] [microns $y]]
}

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
