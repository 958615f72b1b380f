# ==========================================================================
# procs.tcl : procedures shared by the stages
# ==========================================================================

proc block {} {
  return [ord::get_db_block]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# --------------------------------------------------------------------------
# Areas in um2 (utilization counts cells, taps and macros over the core)
# --------------------------------------------------------------------------
proc cell_areas {} {
  set areas [dict create cells 0.0 taps 0.0 macros 0.0 cell_count 0 flop_count 0 tap_count 0 macro_count 0]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
      dict incr areas macro_count
      dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      dict incr areas tap_count
      dict set areas taps [expr {[dict get $areas taps] + $area}]
    } elseif {[$master isCore]} {
      dict incr areas cell_count
      if {[regexp {^(SDF|DFF)} [$master getName]]} {
        dict incr areas flop_count
      }
      dict set areas cells [expr {[dict get $areas cells] + $area}]
    }
  }
  return $areas
}

proc core_box_um {} {
  set core [[block] getCoreArea]
  return [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
}

proc utilization {} {
  set areas [cell_areas]
  lassign [core_box_um] x1 y1 x2 y2
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
  return [expr {$used / (($x2 - $x1) * ($y2 - $y1))}]
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
proc macros_of {master_name} {
  set names {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

# Origins are snapped to the site grid in x and to the M4 track pitch in y,
# so that every left-edge pin sits on an M4 track.
proc place_macro_at {name x y orient} {
  set site_width 0.054
  set m4_pitch   0.048
  lassign [core_box_um] core_x core_y
  set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
  set snapped [expr {floor($y / $m4_pitch + 1e-6) * $m4_pitch}]
  if {$snapped < $core_y - 1e-6} {
    set snapped [expr {ceil($y / $m4_pitch - 1e-6) * $m4_pitch}]
  }
  set y $snapped
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [[block] findInst $name] setPlacementStatus FIRM
}

# Hard keep-out comes from the row cut (tapcell -halo_width_*). The soft
# blockage keeps global placement off the strip in front of the pin edge.
proc add_pin_channel {name width halo} {
  set inst [[block] findInst $name]
  set box  [$inst getBBox]
  set x1 [$box xMin]
  set y1 [expr {[$box yMin] - [dbu $halo]}]
  set x2 [$box xMax]
  set y2 [expr {[$box yMax] + [dbu $halo]}]
  if {[pin_edge $name] eq "west"} {
    set x2 [expr {$x1 - [dbu $halo]}]
    set x1 [expr {$x2 - [dbu $width]}]
  } else {
    set x1 [expr {$x2 + [dbu $halo]}]
    set x2 [expr {$x1 + [dbu $width]}]
  }
  set core [[block] getCoreArea]
  set y1 [expr {max($y1, [$core yMin])}]
  set y2 [expr {min($y2, [$core yMax])}]
  set blockage [odb::dbBlockage_create [block] $x1 $y1 $x2 $y2]
  $blockage setSoft
}

# The fakeregfile pins are on the left edge of the master.
proc pin_edge {name} {
  set orient [[[block] findInst $name] getOrient]
  if {$orient in {R0 MX}} {
    return west
  }
  return east
}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
# STA returns seconds, and a huge value where nothing is timed.
proc slack_ps {seconds} {
  if {abs($seconds) > 1.0} {
    return "none"
  }
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------
proc write_figures {file_name stage} {
  set areas [cell_areas]
  set die [[block] getDieArea]
  lassign [core_box_um] x1 y1 x2 y2
  set figures [list \
    stage          $stage \
    die_um         [format "%.3f x %.3f" [microns [$die dx]] [microns [$die dy]]] \
    core_um        [format "%.3f x %.3f" [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
    utilization    [format "%.2f%%" [expr {100.0 * [utilization]}]] \
    cells          [dict get $areas cell_count] \
    flops          [dict get $areas flop_count] \
    taps           [dict get $areas tap_count] \
    macros         [dict get $areas macro_count] \
    cell_area_um2  [format "%.1f" [dict get $areas cells]] \
    macro_area_um2 [format "%.1f" [dict get $areas macros]]]
  foreach {vt suffix} {RVT _R LVT _L SLVT _SL} {
    set count 0
    foreach inst [[block] getInsts] {
      set master [$inst getMaster]
      if {[$master isCore] && ![string match TAPCELL* [$master getName]] \
          && [string match *ASAP7_75t$suffix [$master getName]]} {
        incr count
      }
    }
    set share [expr {[dict get $areas cell_count] ? 100.0 * $count / [dict get $areas cell_count] : 0}]
    lappend figures cells_$vt [format "%d (%.1f%%)" $count $share]
  }
  foreach corner {slow fast} {
    lappend figures wns_${corner}_ps [slack_ps [sta::worst_slack_scene $corner max]]
    lappend figures tns_${corner}_ps [slack_ps [sta::total_negative_slack_scene_cmd $corner max]]
    lappend figures hold_${corner}_ps [slack_ps [sta::worst_slack_scene $corner min]]
  }
  set stream [open $file_name w]
  foreach {key value} $figures {
    puts $stream [format "%-16s %s" $key $value]
  }
  close $stream
  puts [exec cat $file_name]
}

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------
# Latest rising arrival at a pin in ps, at the slow corner unless given.
proc clock_arrival_ps {pin_name {corner slow} {side max}} {
  set pin [sta::get_port_pin_error pin $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp "^\\S+ $corner " [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
      set best $time
    }
  }
  $paths finish
  return $best
}

# Clock pins of every flop and macro, with their slow-corner latency.
proc sink_latencies {{corner slow}} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set time [clock_arrival_ps $name $corner]
    if {$time ne ""} {
      dict set found $name $time
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Nets of the tree below a net, through buffers only, so that no clock gate
# lies between them and the root.
proc buffered_tree_nets {root_name} {
  set root [[block] findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 22 "clock net $root_name not found"
  }
  set found {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

# Each macro clock pin joins the output net of the buffer of its own,
# ungated tree whose arrival is nearest to lead ps before the mean flop
# latency, counting 0.2 ps a micron of the distance to the buffer.
proc hang_macro_clocks {macro_pins lead} {
  if {[llength $macro_pins] == 0} {
    return
  }
  set flop_times {}
  dict for {name time} [sink_latencies] {
    lappend flop_times $time
  }
  if {[llength $flop_times] == 0} {
    utl::error FLW 21 "no clock arrival found at any register"
  }
  set target [expr {[mean $flop_times] - $lead}]

  foreach entry $macro_pins {
    lassign $entry iterm old_net
    if {![info exists candidates($old_net)]} {
      set candidates($old_net) {}
      foreach net [buffered_tree_nets $old_net] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set time [clock_arrival_ps [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$time ne "" && $time <= $target + 5.0} {
          lassign [$driver getAvgXY] found x y
          lappend candidates($old_net) [list $net $time $x $y]
        }
      }
      if {[llength $candidates($old_net)] == 0} {
        utl::error FLW 20 "no buffer below $old_net arrives by [format %.1f $target] ps"
      }
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach candidate $candidates($old_net) {
      lassign $candidate net time x y
      set distance [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
      set cost [expr {abs($target - $time) + 0.2 * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $time $distance]
      }
    }
    lassign $best cost net time distance
    $iterm connect $net
    puts [format "macro clock %-40s on %-30s %6.1f ps, %5.1f um (target %.1f ps)" \
      [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName] $time $distance $target]
  }
}

# Latency and skew of every clock sink at each corner, macros apart.
proc report_clock_tree {file_name} {
  set stream [open $file_name w]
  set buffers 0
  foreach inst [[block] getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  puts $stream "clock buffers    $buffers"
  foreach corner {slow fast} {
    set flops {}
    set macros {}
    dict for {name time} [sink_latencies $corner] {
      set inst [[block] findInst [file dirname $name]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros $time
      } else {
        lappend flops $time
      }
    }
    if {[llength $flops] == 0} {
      continue
    }
    set low  [tcl::mathfunc::min {*}$flops]
    set high [tcl::mathfunc::max {*}$flops]
    puts $stream [format "%-6s flops  %6d sinks  latency %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
      $corner [llength $flops] $low $high [mean $flops] [expr {$high - $low}]]
    if {[llength $macros] > 0} {
      puts $stream [format "%-6s macros %6d pins   latency %6.1f to %6.1f ps, mean %6.1f, lead %5.1f ps" \
        $corner [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
        [mean $macros] [expr {[mean $flops] - [mean $macros]}]]
    }
  }
  close $stream
  puts [exec cat $file_name]
}
