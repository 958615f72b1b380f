# ==========================================================================
# eco_room.tcl : ECO route of every signal net from a fresh plan
# ==========================================================================
# The base route leaves the incremental router too little room for a
# large patch (revision C, runs X47 and X62), so every signal net of the
# edit database loses its wire and the global and detailed routes start
# again, in passes like those of eco_route.tcl. Clock nets, and nets with
# a pin on a register file, keep their wires unless the edits touched
# them, and no cell moves.
#
# Run as a script with INPUT_DB an edit database and ECO_ROOM_BASE its
# routed base level, the file routes that database into OUTPUT_DB. With
# ECO_ROOM_PASS set, it is one detailed route pass of that route.

# Each pass runs the router's whole schedule of iterations (its default
# end of 64, and it stops once no marker is left), unless the revision
# gives its passes a schedule of their own (ECO_ROUTE_ITERATIONS, with
# ECO_ROUTE_RIPUP for the nets of a pass's markers). eco_route.tcl ends a
# pass after the level's route_iterations, and each later pass begins the
# schedule again: run X72's passes of seven iterations stood at 161 to
# 168 markers, while the last three iterations of its first pass had still
# removed 183, 53 and 20, and the later iterations of the schedule were
# never reached.
set eco_room_iterations 64

# A net on a register file's pin keeps its routed wire. The pins are 24 nm
# squares on M4 at the file's left edge, beside its M4 obstruction and
# supply rails, and with those nets routed again run X73's first pass
# left all its 14 markers on three write-data nets, drawn on M4 across a
# register file's obstruction and rails.
proc eco_room_macro_net {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc eco_room_start {} {
  global min_routing_layer top_routing_layer clock_min_routing_layer route_adjustments
  set_routing_layers -signal $min_routing_layer-$top_routing_layer \
    -clock $clock_min_routing_layer-$top_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

proc eco_room_route {touched} {
  global stage eco_route_passes

  # Wires taken off
  set clock_kept 0
  set macro_kept 0
  set nets {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getName] ni $touched && [$net getWire] ne "NULL"} {
      if {[$net getSigType] eq "CLOCK"} {
        incr clock_kept
        continue
      }
      if {[eco_room_macro_net $net]} {
        incr macro_kept
        continue
      }
    }
    eco_destroy_wire $net
    lappend nets [$net getName]
  }
  utl::info FLW 100 "eco_room: [llength $nets] nets to route, $clock_kept clock nets and $macro_kept register file nets keep their wires"

  global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $stage.congestion.rpt -verbose

  set unguided {}
  set outside 0
  foreach name $nets {
    set net [[block] findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
    incr outside [llength [eco_unguided_pins $net]]
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 101 "[llength $unguided] nets without guides, first: [lrange $unguided 0 4]"
  }
  utl::info FLW 102 "eco_room: $outside pins outside their guides"
  set stream [open ${stage}_route.nets w]
  puts $stream [join $nets "\n"]
  close $stream

  # Route passes, each a session of this file
  set edit_db ${stage}_edit.odb
  write_db $edit_db
  set input_db $::env(INPUT_DB)
  set baseline [file rootname $input_db].drc.rpt
  set status_file ${stage}_route.status
  set result {}
  for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
    set start [clock seconds]
    file delete $status_file
    set ::env(ECO_ROOM_PASS) $pass
    set ::env(ECO_ROUTE_BASELINE) $baseline
    set ::env(INPUT_DB) $edit_db
    set failed [catch {
      exec [auto_execok openroad] -threads [thread_count] -no_init -exit -log ${stage}_route$pass.log \
        [file join $::flow_dir pnr eco_room.tcl] >@ stdout 2>@ stderr
    } message]
    set ::env(INPUT_DB) $input_db
    unset ::env(ECO_ROOM_PASS) ::env(ECO_ROUTE_BASELINE)
    if {$failed || ![file exists $status_file]} {
      utl::error FLW 103 "eco_room: pass $pass failed ([file tail ${stage}_route$pass.log]): $message"
    }
    set stream [open $status_file r]
    set result [read $stream]
    close $stream
    utl::info FLW 104 [format "eco_room: pass %d, %d s: %s" $pass [expr {[clock seconds] - $start}] \
      [string map {"\n" "; "} [string trim $result]]]
    if {[dict get $result status] eq "routed"} {
      return $result
    }
  }
  utl::error FLW 105 "eco_room: [dict get $result violations] router violations left after $eco_route_passes passes"
}

# --------------------------------------------------------------------------
# One pass: eco_route.tcl's pass with the whole schedule
# --------------------------------------------------------------------------
if {[info exists ::env(ECO_ROOM_PASS)]} {
  source [file join [file dirname [info script]] open.tcl]
  source $flow_dir/pnr/checks.tcl
  source $flow_dir/pnr/eco_route.tcl
  set stage [file rootname $::env(OUTPUT_DB)]
  set route_iterations $eco_room_iterations
  set ::env(ECO_ROUTE_PASS) $::env(ECO_ROOM_PASS)
  eco_route_pass
  exit
}

# --------------------------------------------------------------------------
# Edit database
# --------------------------------------------------------------------------
if {[info exists ::env(ECO_ROOM_BASE)]} {
  source [file join [file dirname [info script]] open.tcl]
  source $flow_dir/pnr/eco_route.tcl
  set stage [file rootname $::env(OUTPUT_DB)]

  # Clock nets whose pins differ from the base level
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(ECO_ROOM_BASE)
  set base_block [[$base getChip] getBlock]
  set touched {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set base_net [$base_block findNet [$net getName]]
    if {$base_net eq "NULL"
        || [lsort [lmap iterm [$net getITerms] {$iterm getName}]] ne [lsort [lmap iterm [$base_net getITerms] {$iterm getName}]]} {
      lappend touched [$net getName]
    }
  }
  odb::dbDatabase_destroy $base
  utl::info FLW 106 "eco_room: clock nets with new pins: $touched"

  remove_fillers
  eco_room_start
  eco_room_route $touched
}
