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
  }
  set stream [open $file_name w]
  foreach {key value} $figures {
    puts $stream [format "%-16s %s" $key $value]
  }
  close $stream
  puts [exec cat $file_name]
}
