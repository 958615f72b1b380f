# ==========================================================================
# eco_route.tcl : incremental route of the nets an ECO touched
# ==========================================================================
# Sourced by an ECO stage after open.tcl. The stage calls eco_route_start
# ahead of its first edit, eco_snapshot before it, and eco_route with the
# touched nets as its last step: the routed level is written by the route
# passes, which run in sessions of their own.
#
# Run as a script with ECO_ROUTE_PASS set, the file is one such pass.

# --------------------------------------------------------------------------
# Netlist and placement before the edits
# --------------------------------------------------------------------------
proc eco_snapshot {} {
  set pins {}
  foreach net [[block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  set cells {}
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
  }
  return [dict create pins $pins cells $cells]
}

# Vt flavours of one cell share footprint and pins.
proc eco_cell_base {master_name} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}]
}

# Cells added since the snapshot, and cells given another footprint.
proc eco_new_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set found {}
  foreach inst [[block] getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc eco_resized_cells {snapshot} {
  set cells [dict get $snapshot cells]
  set found {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name]
        && [eco_cell_base [lindex [dict get $cells $name] 0]] ne [eco_cell_base [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Signal nets whose pins changed, whose cells moved or changed footprint,
# or which lost their wire.
proc eco_touched_nets {snapshot} {
  set pins  [dict get $snapshot pins]
  set cells [dict get $snapshot cells]
  set touched {}
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set iterms [$net getITerms]
    set terms [expr {[llength $iterms] + [llength [$net getBTerms]]}]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [lsort [lmap iterm $iterms {$iterm getName}]]
        || ($terms > 1 && [$net getWire] eq "NULL")} {
      lappend touched $name
      continue
    }
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![dict exists $cells [$inst getName]]} {
        lappend touched $name
        break
      }
      lassign [dict get $cells [$inst getName]] master_name x y orient
      if {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]
          || [eco_cell_base $master_name] ne [eco_cell_base [[$inst getMaster] getName]]} {
        lappend touched $name
        break
      }
    }
  }
  return $touched
}

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------
# Only the given cells move. New cells get a free site on either side, so
# that their pins stay clear of the routed neighbours' pins.
proc eco_legalize {cells {padded {}}} {
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $padded] > 0} {
    set padded_cells [get_cells [lmap inst $padded {$inst getName}]]
    set_placement_padding -instances $padded_cells -left 1 -right 1
  }
  detailed_placement
  if {[llength $padded] > 0} {
    set_placement_padding -instances $padded_cells -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# The incremental global router reroutes only nets that change while its
# window is open: a net edited before it keeps its old guides.
proc eco_route_start {} {
  global min_routing_layer top_routing_layer clock_min_routing_layer route_adjustments
  set_routing_layers -signal $min_routing_layer-$top_routing_layer \
    -clock $clock_min_routing_layer-$top_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set ::eco_route_open 1
}

proc eco_net_guides {net} {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Pins of a net that no guide covers.
proc eco_unguided_pins {net} {
  set missing {}
  set guides [eco_net_guides $net]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    set covered 0
    foreach box $guides {
      lassign $box layer x1 y1 x2 y2
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend missing [$iterm getName]
    }
  }
  return $missing
}

proc eco_destroy_wire {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# --------------------------------------------------------------------------
# Route of the touched nets
# --------------------------------------------------------------------------
# Each detailed route runs in a session of its own from the saved
# database. A second detailed_route in one session started from the first
# one's violations and left them, while a fresh session cleared them.
set eco_route_passes 4

proc eco_route {nets} {
  global stage eco_route_passes
  if {![info exists ::eco_route_open]} {
    utl::error FLW 60 "eco_route_start must come before the edits"
  }

  set touched {}
  foreach name $nets {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 61 "eco_route: no net $name"
    }
    if {![$net isSpecial]} {
      dict set touched $name $net
    }
  }
  # The signal nets of the markers that the routed database still has are
  # routed again with the touched ones, since a marker carried through the
  # round reaches the sign-off (run V15: a short of a register file's
  # wr_addr[1] to VSS, left by the route stage).
  set carried 0
  foreach marker [eco_route_markers [file rootname $::env(INPUT_DB)].drc.rpt] {
    foreach source [lindex $marker 3] {
      if {![string match net:* $source]} {
        continue
      }
      set net [[block] findNet [string range $source 4 end]]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
          && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] $net
        incr carried
      }
    }
  }
  utl::info FLW 91 "eco_route: $carried nets of the routed database's markers routed again"
  dict for {name net} $touched {
    eco_destroy_wire $net
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $stage.congestion.rpt

  unset ::eco_route_open

  # A touched net without guides was edited before the window opened. Pins
  # just outside their guides are common on the routed levels too (1,999 on
  # the slice of run R2), and the detailed router reaches them.
  set unguided {}
  set outside 0
  dict for {name net} $touched {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
    incr outside [llength [eco_unguided_pins $net]]
  }
  if {[llength $unguided] > 0} {
    utl::error FLW 62 "[llength $unguided] touched nets without guides, first: [lrange $unguided 0 4]"
  }
  utl::info FLW 63 "eco_route: [dict size $touched] nets to route, $outside of their pins outside the guides"
  set stream [open ${stage}_route.nets w]
  puts $stream [join [dict keys $touched] "\n"]
  close $stream

  # Route passes
  set edit_db ${stage}_edit.odb
  write_db $edit_db
  set input_db $::env(INPUT_DB)
  set baseline [file rootname $input_db].drc.rpt
  set status_file ${stage}_route.status
  set result {}
  for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
    set start [clock seconds]
    file delete $status_file
    set ::env(ECO_ROUTE_PASS) $pass
    set ::env(ECO_ROUTE_BASELINE) $baseline
    set ::env(INPUT_DB) $edit_db
    set failed [catch {
      exec [auto_execok openroad] -threads [thread_count] -no_init -exit -log ${stage}_route$pass.log \
        [file join $::flow_dir pnr eco_route.tcl] >@ stdout 2>@ stderr
    } message]
    set ::env(INPUT_DB) $input_db
    unset ::env(ECO_ROUTE_PASS) ::env(ECO_ROUTE_BASELINE)
    if {$failed || ![file exists $status_file]} {
      utl::error FLW 64 "eco_route: pass $pass failed ([file tail ${stage}_route$pass.log]): $message"
    }
    set stream [open $status_file r]
    set result [read $stream]
    close $stream
    utl::info FLW 65 [format "eco_route: pass %d, %d s: %s" $pass [expr {[clock seconds] - $start}] \
      [string map {"\n" "; "} [string trim $result]]]
    if {[dict get $result status] eq "routed"} {
      return $result
    }
  }
  utl::error FLW 66 "eco_route: [dict get $result violations] router violations left after $eco_route_passes passes"
}

# --------------------------------------------------------------------------
# Route pass
# --------------------------------------------------------------------------
# Router markers as {type layer box sources}, one a line of the report.
proc eco_route_markers {file_name} {
  set markers {}
  if {![file exists $file_name]} {
    return $markers
  }
  set stream [open $file_name r]
  set type ""
  set sources ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set sources [lsort $sources]
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      lappend markers [list $type $layer $box $sources]
    }
  }
  close $stream
  return $markers
}

set carry_distance 5.0

proc eco_marker_carried {marker baseline} {
  lassign $marker type layer box sources
  lassign [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $box] x1 y1 x2 y2
  foreach old $baseline {
    lassign $old old_type old_layer old_box old_sources
    if {$type ne $old_type || $layer ne $old_layer} {
      continue
    }
    set shared 0
    foreach source $sources {
      if {$source ni $old_sources} {
        continue
      }
      set net [[block] findNet [regsub {^net:} $source {}]]
      if {![string match net:* $source] || $net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
        set shared 1
      }
    }
    lassign [regexp -all -inline -- {-?[0-9]+(?:\.[0-9]+)?} $old_box] u1 v1 u2 v2
    set dx [expr {max(0.0, max($u1 - $x2, $x1 - $u2))}]
    set dy [expr {max(0.0, max($v1 - $y2, $y1 - $v2))}]
    if {$shared && hypot($dx, $dy) <= $::carry_distance} {
      return 1
    }
  }
  return 0
}

proc eco_route_pass {} {
  global stage route_iterations filler_cells
  set pass $::env(ECO_ROUTE_PASS)
  set status_file ${stage}_route.status
  set_routing_layers -signal $::min_routing_layer-$::top_routing_layer \
    -clock $::clock_min_routing_layer-$::top_routing_layer

  # A revision may give its passes a longer schedule than the level's own
  # (ECO_ROUTE_ITERATIONS), since a pass that restarts the router's
  # schedule after few iterations leaves the same markers behind.
  set iterations $route_iterations
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
    set iterations $::env(ECO_ROUTE_ITERATIONS)
  }
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $stage.drc.rpt -droute_end_iter $iterations -verbose 1} message]
  set route_log [utl::teeStringEnd]
  set counts [lmap {match count} [regexp -all -inline {Number of violations = (\d+)} $route_log] {set count}]

  # A pin without access point stops the router, also on nets that were
  # not touched. Those nets lose their wires and the next pass routes them.
  if {$failed} {
    set nets {}
    foreach {match pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $route_log] {
      set slash [string last / $pin_name]
      set inst [[block] findInst [string range $pin_name 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 67 "detailed route stopped at $pin_name, which has no net: $message"
      }
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
    if {[dict size $nets] == 0} {
      utl::error FLW 68 "detailed route failed: $message"
    }
    set stream [open ${stage}_route.nets a]
    dict for {name net} $nets {
      eco_destroy_wire $net
      puts $stream $name
    }
    close $stream
    write_db $::env(INPUT_DB)
    set stream [open $status_file w]
    puts $stream "status access violations none iterations {$counts} nets {[dict keys $nets]}"
    close $stream
    return
  }

  # The input's own markers come back near where they were, on the same
  # layer and with a signal net or cell in common, since the router moves
  # their nets about (the short of net2241 moved 2.3 um in run E9a). They
  # are reported and left, and every other marker fails the pass.
  set baseline [eco_route_markers $::env(ECO_ROUTE_BASELINE)]
  set new 0
  set kept {}
  foreach marker [eco_route_markers $stage.drc.rpt] {
    if {[eco_marker_carried $marker $baseline]} {
      lappend kept $marker
    } else {
      incr new
    }
  }
  foreach marker $kept {
    utl::warn FLW 69 "router marker carried from the input: $marker"
  }
  set summary "violations $new kept [llength $kept] iterations {$counts}"
  if {$new > 0} {
    # A revision may have the signal nets of the markers that a pass leaves
    # lose their wires (ECO_ROUTE_RIPUP), so that the next pass routes them
    # from their guides: in run X77 four M2 shorts stood through the last
    # 17 iterations of a pass, where the router only reroutes near them.
    if {[info exists ::env(ECO_ROUTE_RIPUP)]} {
      set ripped {}
      foreach marker [eco_route_markers $stage.drc.rpt] {
        if {[eco_marker_carried $marker $baseline]} {
          continue
        }
        foreach source [lindex $marker 3] {
          if {![string match net:* $source]} {
            continue
          }
          set net [[block] findNet [string range $source 4 end]]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
              && [llength [$net getGuides]] > 0} {
            dict set ripped [$net getName] $net
          }
        }
      }
      set stream [open ${stage}_route.nets a]
      dict for {name net} $ripped {
        eco_destroy_wire $net
        puts $stream $name
      }
      close $stream
      utl::info FLW 71 "eco_route: [dict size $ripped] nets of the pass's markers lose their wires"
      append summary " ripped [dict size $ripped]"
    }
    write_db $::env(INPUT_DB)
    set stream [open $status_file w]
    puts $stream "status violations $summary"
    close $stream
    return
  }

  # Open nets
  set open_nets {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets] > 0} {
    utl::error FLW 70 "[llength $open_nets] nets without wire after the route, first: [lrange $open_nets 0 4]"
  }

  # Fill
  filler_placement $filler_cells
  check_placement -verbose
  global_connect
  check_supplies
  write_db $::env(OUTPUT_DB)
  set stream [open $status_file w]
  puts $stream "status routed $summary"
  close $stream
}

if {[info exists ::env(ECO_ROUTE_PASS)]} {
  source [file join [file dirname [info script]] open.tcl]
  source $flow_dir/pnr/checks.tcl
  set stage [file rootname $::env(OUTPUT_DB)]
  eco_route_pass
}
