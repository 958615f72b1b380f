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
    } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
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
# With x_pitch, x goes onto that grid from the die's origin instead of the
# site grid: a hardened partition's M5 pins then meet the parent's M5
# tracks, which share its offset (the router found no access point for the
# ingress's clock pin 6 nm off its track, run R4).
proc place_macro_at {name x y orient {pitch ""}} {
  set site_width 0.054
  set m4_pitch   0.048
  lassign [core_box_um] core_x core_y
  # A hardened partition's pins lie on its own track grid, so its origin
  # goes on a multiple of the pitch that all its pin layers share, in x and
  # in y (run R4: ingress M6 pins 16 nm off the top's M6 tracks).
  if {$pitch ne ""} {
    set x [expr {floor($x / $pitch + 1e-6) * $pitch}]
    set y_pitch $pitch
  } else {
    set x [expr {$core_x + round(($x - $core_x) / $site_width) * $site_width}]
    set y_pitch $m4_pitch
  }
  set snapped [expr {floor($y / $y_pitch + 1e-6) * $y_pitch}]
  if {$snapped < $core_y - 1e-6} {
    set snapped [expr {ceil($y / $y_pitch - 1e-6) * $y_pitch}]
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

# End of a register file's clock branch, 2 um outside its pin edge at the
# height of its first clock pin
proc macro_clock_end {name pins} {
  set inst [[block] findInst $name]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set offset [dbu 2.0]
  if {[pin_edge $name] eq "west"} {
    return [list [expr {[[$inst getBBox] xMin] - $offset}] $pin_y]
  }
  return [list [expr {[[$inst getBBox] xMax] + $offset}] $pin_y]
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
      if {[$master isCore] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] \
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
  set names {}
  # The register files' clock pins are taken below by their database
  # names, so the timer's own names of them are left out here (they were
  # counted twice, once as flops).
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend names [sta::get_full_name $pin]
  }
  # The register files' clocks
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk} && [$iterm getNet] ne "NULL"} {
          lappend names [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
  }
  foreach name [lsort -unique $names] {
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

# Each register file gets a clock buffer of its own beside its clock pins.
# Its input joins the net of the macro's own, ungated tree whose arrival
# and distance best give the macro pins lead ps before the mean flop
# latency. A long wire straight from the tree would slow the whole branch.
proc hang_macro_clocks {macro_pins lead buffer_master buffer_delay} {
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
  set target [expr {[mean $flop_times] - $lead - $buffer_delay}]
  set master [[ord::get_db] findMaster $buffer_master]

  # Pins grouped by macro
  set groups {}
  foreach entry $macro_pins {
    lassign $entry iterm old_net
    dict lappend groups [[$iterm getInst] getName] $entry
  }

  dict for {macro entries} $groups {
    set old_net [lindex $entries 0 1]
    if {![info exists candidates($old_net)]} {
      set candidates($old_net) {}
      foreach net [buffered_tree_nets $old_net] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
          continue
        }
        set time [clock_arrival_ps [[$driver getInst] getName]/[[$driver getMTerm] getName]]
        if {$time eq "" || $time > $target + 5.0} {
          continue
        }
        set points {}
        foreach iterm [$net getITerms] {
          lassign [$iterm getAvgXY] found x y
          lappend points [list $x $y]
        }
        lappend candidates($old_net) [list $net $time $points]
      }
      if {[llength $candidates($old_net)] == 0} {
        utl::error FLW 20 "no buffer below $old_net arrives by [format %.1f $target] ps"
      }
    }

    # The buffer stands just outside the pin edge, level with the pins.
    lassign [[lindex $entries 0 0] getAvgXY] found pin_x pin_y
    set inst [[block] findInst $macro]
    set offset [dbu 2.0]
    if {[pin_edge $macro] eq "west"} {
      set x [expr {[[$inst getBBox] xMin] - $offset}]
    } else {
      set x [expr {[[$inst getBBox] xMax] + $offset}]
    }

    # Only nets that already reach within reach um of the buffer are taken,
    # so that the branch keeps its load.
    set best ""
    foreach reach {15 30 60 120} {
      foreach candidate $candidates($old_net) {
        lassign $candidate net time points
        set distance ""
        foreach point $points {
          lassign $point point_x point_y
          set length [microns [expr {abs($point_x - $x) + abs($point_y - $pin_y)}]]
          if {$distance eq "" || $length < $distance} {
            set distance $length
          }
        }
        if {$distance > $reach} {
          continue
        }
        set cost [expr {abs($target - $time) + 0.2 * $distance}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $net $time $distance]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    lassign $best cost net time distance

    set name "macro_clock_[regsub -all {[^A-Za-z0-9]+} $macro _]"
    set buffer [odb::dbInst_create [block] $master $name]
    set output [odb::dbNet_create [block] ${name}_net]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $net
    foreach entry $entries {
      [lindex $entry 0] connect $output
    }
    puts [format "macro clock %-44s from %-36s %6.1f ps, %5.1f um (target %.1f ps)" \
      $macro [$net getName] $time $distance $target]
  }
}

# Latency and skew of every clock sink at each corner, macros apart.
proc report_clock_tree {file_name} {
  set stream [open $file_name w]
  set buffers 0
  set gates 0
  set clones 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr gates
      if {[string match *_clone* $name]} {
        incr clones
      }
    } elseif {[regexp {^(clkbuf|clkload|clock_|macro_clock_)} $name]} {
      incr buffers
    }
  }
  puts $stream "clock buffers    $buffers"
  puts $stream "clock gates      $gates ($clones clones)"
  # Flops of a clock other than core_clk (the top's ring_clk) are counted
  # apart.
  set other_flops {}
  foreach clock [all_clocks] {
    if {[get_name $clock] ne "core_clk"} {
      foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        dict set other_flops [get_full_name $pin] [get_name $clock]
      }
    }
  }
  foreach corner {slow fast} {
    set flops {}
    set macros {}
    set others {}
    dict for {name time} [sink_latencies $corner] {
      set inst [[block] findInst [file dirname $name]]
      if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        lappend macros $time
      } elseif {[dict exists $other_flops $name]} {
        dict lappend others [dict get $other_flops $name] $time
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
    dict for {clock times} $others {
      puts $stream [format "%-6s %-6s %5d sinks  latency %6.1f to %6.1f ps, mean %6.1f" $corner $clock \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    if {[llength $macros] > 0} {
      puts $stream [format "%-6s macros %6d pins   latency %6.1f to %6.1f ps, mean %6.1f, lead %5.1f ps" \
        $corner [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
        [mean $macros] [expr {[mean $flops] - [mean $macros]}]]
      set every [concat $flops $macros]
      set low  [tcl::mathfunc::min {*}$every]
      set high [tcl::mathfunc::max {*}$every]
      puts $stream [format "%-6s every  %6d sinks  latency %6.1f to %6.1f ps, skew %5.1f ps" \
        $corner [llength $every] $low $high [expr {$high - $low}]]
    }
  }
  close $stream
  puts [exec cat $file_name]
}

# --------------------------------------------------------------------------
# Fanout trees
# --------------------------------------------------------------------------
# Splits a list of {iterm x y} by median cuts until each group has at most
# limit members and, if given, a bounding box of at most span um (width
# plus height).
proc split_groups {members limit {span ""}} {
  if {[llength $members] == 0} {
    return {}
  }
  set xs [lsort -real [lmap member $members {lindex $member 1}]]
  set ys [lsort -real [lmap member $members {lindex $member 2}]]
  set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $members] <= $limit && ($span eq "" || [llength $members] < 2
      || [microns [expr {$width + $height}]] <= $span)} {
    return [list $members]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
                 [split_groups [lrange $sorted $half end] $limit $span]]
}

# Splits a list of {iterm x y} into count groups of nearly equal size by
# cuts across the wider side, each in proportion to the groups on either
# side. With gap (um), a gap wider than that between the members is cut
# first, and the groups are shared out by the members on either side.
proc split_even {members count {gap ""}} {
  if {$count <= 1 || [llength $members] <= 1} {
    return [list $members]
  }
  set xs [lsort -real [lmap member $members {lindex $member 1}]]
  set ys [lsort -real [lmap member $members {lindex $member 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $members]
  set left [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $left / $count))}]
  if {$gap ne ""} {
    set widest 0
    foreach axis {1 2} {
      set ordered [lsort -real -index $axis $members]
      for {set position 1} {$position < [llength $ordered]} {incr position} {
        set width [expr {[lindex $ordered $position $axis] - [lindex $ordered [expr {$position - 1}] $axis]}]
        if {$width > $widest} {
          set widest $width
          set sorted $ordered
          set cut $position
        }
      }
    }
    if {$widest > [dbu $gap]} {
      set left [expr {max(1, min($count - 1, int(round(double($count) * $cut / [llength $sorted]))))}]
    } else {
      set sorted [lsort -real -index $index $members]
      set cut [expr {int(round(double([llength $sorted]) * $left / $count))}]
    }
  }
  return [concat [split_even [lrange $sorted 0 [expr {$cut - 1}]] $left $gap] \
                 [split_even [lrange $sorted $cut end] [expr {$count - $left}] $gap]]
}

# One buffer of master at the centre of a group of loads, driven from net,
# or with on_load at the load nearest that centre. Returns its input pin
# with its place, as a member of the next level up.
proc buffer_group {master name net group {signal_type ""} {on_load 0}} {
  set buffer [odb::dbInst_create [block] $master $name]
  set output [odb::dbNet_create [block] ${name}_net]
  if {$signal_type ne ""} {
    $output setSigType $signal_type
  }
  set x 0
  set y 0
  foreach member $group {
    lassign $member iterm member_x member_y
    $iterm disconnect
    $iterm connect $output
    incr x $member_x
    incr y $member_y
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  if {$on_load} {
    set nearest ""
    foreach member $group {
      lassign $member iterm member_x member_y
      set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set place [list $member_x $member_y]
      }
    }
    lassign $place x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $output
  set input [$buffer findITerm A]
  $input connect $net
  return [list $input $x $y]
}

# A placed buffer tree for a high-fanout input port, built level by level
# from the sinks' locations. The resizer would chain buffers along the net
# instead, which took up to 20 stages for scan_en. A tree built again after
# the port's buffer is in place starts from the net that the buffer drives
# (net_name), so that the port buffer stays.
proc build_fanout_tree {port_name buffer_master limit {net_name ""}} {
  if {$net_name eq ""} {
    set net [[[block] findBTerm $port_name] getNet]
  } else {
    set net [[block] findNet $net_name]
  }
  set master [[ord::get_db] findMaster $buffer_master]

  # Buffers already on the net are taken out, and their sinks gathered.
  set sinks {}
  set pending [list $net]
  set removed 0
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net ne "NULL"} {
          lappend pending $output_net
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  foreach current [buffered_tree_nets [$net getName]] {
    if {$current ne $net} {
      set driver [$current getFirstOutput]
      foreach iterm [$current getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $current
      incr removed
    }
  }
  set members {}
  foreach iterm $sinks {
    $iterm connect $net
    lassign [$iterm getAvgXY] found x y
    lappend members [list $iterm $x $y]
  }
  puts "fanout tree of $port_name: $removed buffers removed, [llength $members] sinks"
  set level 0
  set count 0
  while {[llength $members] > $limit} {
    set next {}
    foreach group [split_groups $members $limit] {
      set name "${port_name}_tree_${level}_[incr count]"
      lappend next [buffer_group $master $name $net $group]
    }
    set members $next
    incr level
  }
  puts "fanout tree of $port_name: $count buffers in $level levels"
}

# --------------------------------------------------------------------------
# Top: clock trunk to the partitions
# --------------------------------------------------------------------------
# The tree builder balances the top's registers to a partition's internal
# insertion with chains of delay buffers, and clocks the partition pins
# late (run K3). The top instead takes the partitions' clock pins off the
# net before the tree, builds the tree for its own registers, and then
# drives each partition pin from the tree's source by a buffer chain whose
# arrival puts the partition registers' mean latency (written beside its
# timing view) at the top registers' mean, which the port budgets of both
# levels count from. They are lined up at trunk_corner, the fast one: the
# chains and the trees scale apart between corners, and hold at the fast
# corner is what a misalignment costs in buffers (run K5). Where a partition cannot be reached that early, a chain ahead
# of the top's tree delays the top's registers instead.

# Clock pins of the hardened partitions, taken off their nets.
proc detach_partition_clocks {partitions} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $partitions} {
      continue
    }
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 40 "partition [$inst getName] has no core_clk net"
    }
    lappend pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $pins
}

# Leaves of the tree's root with fewer than neighbours other leaves within
# radius um, taken off the root and returned as {iterm port_net} for
# chains of their own from the clock port (top). The registers that drive
# the partitions' resets stand beside the partitions' pins, up to 290 um
# from the rest, and on the root's wire they came 145 ps later than the
# other leaves at the placement estimate (run H1).
proc detach_lone_leaves {root_name port_name radius neighbours} {
  set root [[block] findNet $root_name]
  set port_net [[[block] findBTerm $port_name] getNet]
  set leaves {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $iterm $x $y]
    }
  }
  set pins {}
  foreach leaf $leaves {
    lassign $leaf iterm x y
    set near -1
    foreach other $leaves {
      if {abs([lindex $other 1] - $x) + abs([lindex $other 2] - $y) <= [dbu $radius]} {
        incr near
      }
    }
    if {$near < $neighbours} {
      lappend pins [list $iterm [$port_net getName]]
      dict set ::clock_lone_leaves [[$iterm getInst] getName] 1
    }
  }
  foreach pin $pins {
    [lindex $pin 0] disconnect
  }
  puts "clock tree: [llength $pins] leaves with fewer than $neighbours others within $radius um, on chains of their own"
  return $pins
}

# Prefix of the chain to a partition pin or a lone leaf
proc chain_prefix {inst} {
  return trunk_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
}

# Clock pin of a chain's load by its timing name
proc chain_probe {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Nets from which a chain may start: the clock port's and those of the
# top's trunk (clock_trunk) to the tree's root, earliest first. The root
# chain's own nets are left out, since a refit builds that chain again.
proc trunk_nets {port_net} {
  set nets [list $port_net]
  set net $port_net
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [regexp {^(trunk_root|clock_trunk)_\d+$} $name]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
        if {[string match clock_trunk_* $name]} {
          lappend nets $next
        }
      }
    }
    if {$next eq ""} {
      return $nets
    }
    set net $next
  }
}

# Technology, cell, register file and partition LEFs of a level
proc read_level_lefs {lef_dir flavours macro_masters block_lefs} {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
  }
  foreach lef_file $block_lefs {
    read_lef $lef_file
  }
}

# Location of a net's driver in dbu: the port's pin or the driving cell.
proc driver_location {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    utl::error FLW 43 "net [$net getName] has no driver"
  }
  lassign [$driver getAvgXY] found x y
  return [list $x $y]
}

# A chain of stages buffers from net source to the given load pins, placed
# along an L path (the upright leg first) from start to end, the first just
# beside the start and the last just before the end.
proc build_clock_chain {prefix source_net loads start end stages master_name} {
  set master [[ord::get_db] findMaster $master_name]
  lassign $start start_x start_y
  lassign $end end_x end_y
  set upright [expr {abs($end_y - $start_y)}]
  set across  [expr {abs($end_x - $start_x)}]
  set total   [expr {$upright + $across}]
  set margin  [expr {min([dbu 2.0], $total / 4)}]
  set net $source_net
  for {set index 1} {$index <= $stages} {incr index} {
    set distance [expr {$stages == 1 ? $margin :
      $margin + ($total - 2 * $margin) * ($index - 1) / double($stages - 1)}]
    if {$distance <= $upright} {
      set x $start_x
      set y [expr {$start_y + ($end_y >= $start_y ? 1 : -1) * $distance}]
    } else {
      set x [expr {$start_x + ($end_x >= $start_x ? 1 : -1) * ($distance - $upright)}]
      set y $end_y
    }
    set buffer [odb::dbInst_create [block] $master ${prefix}_$index]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create [block] ${prefix}_${index}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $net
}

# Undoes build_clock_chain: the loads go back to the source net.
proc remove_clock_chain {prefix source_net stages} {
  set last [[block] findNet ${prefix}_${stages}_net]
  foreach iterm [$last getITerms] {
    if {[$iterm isInputSignal] && ![string match ${prefix}_* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $source_net
    }
  }
  for {set index 1} {$index <= $stages} {incr index} {
    odb::dbInst_destroy [[block] findInst ${prefix}_$index]
    odb::dbNet_destroy [[block] findNet ${prefix}_${index}_net]
  }
}

# Mean latency of the registers of a clock at a corner.
proc register_latency_mean {clock_name corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set time [clock_arrival_ps [get_full_name $pin] $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 44 "no latency found at a register of $clock_name"
  }
  return [mean $times]
}

# Mean register latency of a partition in ps, which its abstract stage
# writes beside each timing view (abstract.tcl).
proc partition_mean_latency {library_file} {
  set file_name [file rootname $library_file].latency
  if {![file exists $file_name]} {
    utl::error FLW 47 "$file_name not found: write the partition's views again"
  }
  set stream [open $file_name r]
  set text [read $stream]
  close $stream
  if {![regexp {^core_clk mean ([0-9.]+) } $text -> value]} {
    utl::error FLW 48 "$file_name: no mean latency of core_clk"
  }
  return $value
}

# Register clock pins below a clock net, through buffers and clock gates,
# by their timing names.
proc clock_tree_sinks {net} {
  set names {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend names [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
      }
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
  return $names
}

# Mean latency of a clock's registers at a corner, those below the given
# pins apart from the rest.
proc split_latency_means {clock_name corner gated_pins} {
  sta::worst_slack_cmd max
  set inside {}
  set outside {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set name [get_full_name $pin]
    set time [clock_arrival_ps $name $corner]
    if {$time eq ""} {
      continue
    }
    if {[dict exists $gated_pins $name]} {
      lappend inside $time
    } else {
      lappend outside $time
    }
  }
  if {[llength $inside] == 0 || [llength $outside] == 0} {
    utl::error FLW 49 "no registers on one side of the $clock_name tree"
  }
  return [list [mean $inside] [mean $outside]]
}

# The tree builder times the clock gates' tree with its own model and left
# the gated registers 25 ps ahead of the free ones at both corners (run
# K10c). Buffers of master_name go ahead of the gates' tree root, one at a
# time, until the two means at trunk_corner are nearest.
proc balance_gated_clocks {port_name master_name {limit 6}} {
  set port_net [[[block] findBTerm $port_name] getNet]
  set root [[block] findInst clkbuf_0_[$port_net getName]]
  if {$root eq "NULL"} {
    utl::warn FLW 50 "no clock gate tree below $port_name"
    return
  }
  set gated_pins {}
  foreach name [clock_tree_sinks [[$root findITerm Y] getNet]] {
    dict set gated_pins $name 1
  }
  set input [$root findITerm A]
  lassign [$input getAvgXY] found x y
  lassign [split_latency_means $port_name $::trunk_corner $gated_pins] gated free
  set gap [expr {$free - $gated}]
  set stages 0
  while {$gap > 0 && $stages < $limit} {
    if {$stages > 0} {
      remove_clock_chain clkgate_delay $port_net $stages
    }
    incr stages
    build_clock_chain clkgate_delay $port_net [list $input] [list $x $y] [list $x $y] $stages $master_name
    estimate_parasitics -placement
    lassign [split_latency_means $port_name $::trunk_corner $gated_pins] gated free
    set previous $gap
    set gap [expr {$free - $gated}]
    if {$gap < 0 && -$gap > $previous} {
      remove_clock_chain clkgate_delay $port_net $stages
      incr stages -1
      if {$stages > 0} {
        build_clock_chain clkgate_delay $port_net [list $input] [list $x $y] [list $x $y] $stages $master_name
      }
      estimate_parasitics -placement
      set gap $previous
      break
    }
  }
  puts [format "gated clocks: %d stages ahead of %s, free minus gated mean %.1f ps at %s" \
    $stages [$root getName] $gap $::trunk_corner]
}

# Stages for a chain whose arrival at probe comes nearest target ps, from
# the fewest that keep stage_reach um between buffers.
proc fit_clock_chain {prefix source_net loads start end master_name target probe stage_reach} {
  lassign $start start_x start_y
  lassign $end end_x end_y
  set length [microns [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]]
  set stages [expr {max(1, 1 + int(ceil(($length - 4.0) / $stage_reach)))}]
  set previous ""
  while {1} {
    build_clock_chain $prefix $source_net $loads $start $end $stages $master_name
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrival [clock_arrival_ps $probe $::trunk_corner]
    if {$arrival >= $target || $stages >= 40} {
      if {$previous ne "" && abs($target - [lindex $previous 1]) < abs($arrival - $target)} {
        remove_clock_chain $prefix $source_net $stages
        incr stages -1
        build_clock_chain $prefix $source_net $loads $start $end $stages $master_name
        estimate_parasitics -placement
        set arrival [lindex $previous 1]
      }
      return [list $stages $arrival]
    }
    set previous [list $stages $arrival]
    remove_clock_chain $prefix $source_net $stages
    incr stages
  }
}

# Buffers that placement's repair or the tree builder's wire repair put on
# a clock port's net, which would stand between the port and the tree's
# root; the tree's own buffers stay. Each one's loads go back to its input
# net.
proc remove_port_clock_buffers {port_name} {
  set net [[[block] findBTerm $port_name] getNet]
  set removed 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]
          || [regexp {^(clk|trunk_|clock_)} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      $iterm disconnect
      [$inst findITerm Y] disconnect
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
      incr removed
      lappend pending $net
      break
    }
  }
  puts "trunk: $removed buffers taken off the $port_name port net"
}

# The trunk: partition pins detached by detach_partition_clocks, libraries
# as in block_libraries (slow views), chains of master_name buffers at most
# stage_reach um apart.
proc drive_partition_clocks {pins libraries master_name stage_reach} {
  if {[llength $pins] == 0} {
    return
  }
  set source_net [[block] findNet [lindex $pins 0 1]]
  set start [driver_location $source_net]

  # The top's tree behind a chain of its own, the shortest first.
  set root_loads {}
  foreach iterm [$source_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_loads $iterm
    }
  }
  if {[llength $root_loads] == 0} {
    utl::error FLW 45 "the clock source net has no tree behind it"
  }
  # The chain ends amid the tree's roots (the builder may split registers
  # and clock gates into trees of their own).
  set root_x 0
  set root_y 0
  foreach iterm $root_loads {
    lassign [$iterm getAvgXY] found x y
    set root_x [expr {$root_x + $x / [llength $root_loads]}]
    set root_y [expr {$root_y + $y / [llength $root_loads]}]
  }
  set root_pin [lindex $root_loads 0]
  set root_probe [[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]
  lassign [fit_clock_chain trunk_root $source_net $root_loads $start [list $root_x $root_y] \
    $master_name 0.0 $root_probe $stage_reach] root_stages root_arrival
  set top_mean [register_latency_mean core_clk $::trunk_corner]
  puts [format "trunk: top registers' mean latency %.1f ps after %d root stages (root %.1f ps)" \
    $top_mean $root_stages $root_arrival]

  # Each partition with the shortest chain, to see whether the top's
  # registers must wait for it.
  set shortest {}
  foreach entry $pins {
    lassign $entry iterm net_name
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # A lone leaf's own delay is left to the refit at global route.
    set internal 0.0
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[[$inst getMaster] isBlock]} {
      set internal [partition_mean_latency [dict get $libraries $master $::trunk_corner]]
      # The chain ends in the channel just outside the pin edge.
      set box [$inst getBBox]
      if {$pin_y <= [$box yMin] + [dbu 1.0]} {
        set pin_y [expr {[$box yMin] - [dbu 1.5]}]
      }
    }
    set prefix [chain_prefix $inst]
    lassign [fit_clock_chain $prefix $source_net [list $iterm] $start [list $pin_x $pin_y] \
      $master_name 0.0 [chain_probe $iterm] $stage_reach] stages arrival
    dict set shortest [$inst getName] [list $iterm $prefix $internal $pin_x $pin_y $stages $arrival]
  }

  # Delay ahead of the top's own tree where a partition needs it.
  set needed $top_mean
  dict for {name entry} $shortest {
    lassign $entry iterm prefix internal pin_x pin_y stages arrival
    set needed [expr {max($needed, $arrival + $internal)}]
  }
  if {$needed > $top_mean + 5.0} {
    set root_loads [[[block] findNet trunk_root_${root_stages}_net] getITerms]
    set root_loads [lmap iterm $root_loads {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    remove_clock_chain trunk_root $source_net $root_stages
    lassign [fit_clock_chain trunk_root $source_net $root_loads $start [list $root_x $root_y] \
      $master_name [expr {$root_arrival + $needed - $top_mean}] $root_probe $stage_reach] root_stages after
    set top_mean [expr {$top_mean + $after - $root_arrival}]
  }
  puts [format "trunk: top registers' mean latency %.1f ps after %d root stages" $top_mean $root_stages]

  # Each partition's chain lengthened until its internal meets the top's.
  # With partition_clock_branches (top), a chain starts at the latest net
  # of the trunk from which it still reaches its target, so that the top's
  # registers and the partition share the trunk up to there. Their paths
  # then get back the 5% derates of that shared part (clock reconvergence
  # pessimism), which at FF put every partition pin against the top's
  # registers by about 10% of its latency (run H2).
  set sources [list $source_net]
  if {[info exists ::partition_clock_branches]} {
    set sources [lreverse [trunk_nets $source_net]]
  }
  dict for {name entry} $shortest {
    lassign $entry iterm prefix internal pin_x pin_y stages arrival
    set target [expr {$top_mean - $internal}]
    if {$arrival < $target - 5.0} {
      remove_clock_chain $prefix $source_net $stages
      foreach source $sources {
        lassign [fit_clock_chain $prefix $source [list $iterm] [driver_location $source] [list $pin_x $pin_y] \
          $master_name $target [chain_probe $iterm] $stage_reach] stages arrival
        if {$arrival <= $target + 5.0 || $source eq [lindex $sources end]} {
          break
        }
        remove_clock_chain $prefix $source $stages
      }
    }
    puts [format "trunk: %-10s pin %6.1f ps (target %6.1f), %2d stages, internal mean %6.1f ps" \
      $name $arrival $target $stages $internal]
  }
  foreach corner {slow fast} {
    set line [format "trunk: at %s, top registers' mean %.1f ps, partition pins" $corner \
      [register_latency_mean core_clk $corner]]
    dict for {name entry} $shortest {
      append line [format " %s %.1f" $name [clock_arrival_ps [chain_probe [lindex $entry 0]] $corner]]
    }
    puts $line
  }
}

# --------------------------------------------------------------------------
# Top: partition chains refitted at global route
# --------------------------------------------------------------------------
# The chains are fitted on the placement estimate, which put the top's
# registers 54 to 66 ps early against the extracted route (runs R7 and
# E8). Once the top's own tree is fitted at global route, each chain gets
# the stages of master_name and the pads of pad_master at the pin that
# bring its partition's mean latency nearest the top registers' mean, as
# the mean of the errors at the slow and fast corners. A chain that
# arrives late even at its fewest stages starts one trunk net earlier, and
# one that already starts at the clock port makes the chain ahead of the
# top's tree (trunk_root) gain stages. That chain loses stages where every
# chain from the clock port could arrive a stage earlier. Returns the
# chains changed.

# Arrival at a pin, the mean of the slow and fast corners.
proc corner_mean_arrival {pin_name} {
  return [expr {([clock_arrival_ps $pin_name slow] + [clock_arrival_ps $pin_name fast]) / 2.0}]
}

# Buffers named prefix_1 to prefix_N
proc chain_length {prefix} {
  set count 0
  while {[[block] findInst ${prefix}_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  return $count
}

proc refit_partition_clocks {pins libraries master_name stage_reach pad_master tolerance {max_pads 3}} {
  sta::worst_slack_cmd max
  set top_mean [expr {([register_latency_mean core_clk slow] + [register_latency_mean core_clk fast]) / 2.0}]
  set port_net [[block] findNet [lindex $pins 0 1]]
  set start [driver_location $port_net]
  set sources [trunk_nets $port_net]

  # Each chain's stage and pad delays, and the delay that meets the mean
  set plans {}
  set late 0.0
  set spare ""
  foreach entry $pins {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set name [chain_prefix $inst]
    set pin [corner_mean_arrival [chain_probe $iterm]]
    if {[[$inst getMaster] isBlock]} {
      set internal [expr {([partition_mean_latency [dict get $libraries $master slow]] \
        + [partition_mean_latency [dict get $libraries $master fast]]) / 2.0}]
    } else {
      # A lone leaf: its registers' mean after its input
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set times {}
      foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend times [corner_mean_arrival [chain_probe $load]]
        }
      }
      set internal [expr {[mean $times] - $pin}]
    }
    set stages [chain_length $name]
    set pads [chain_length ${name}_pad]
    set source [[[[block] findInst ${name}_1] findITerm A] getNet]
    set chain_start [corner_mean_arrival ${name}_1/A]
    set chain_end [corner_mean_arrival ${name}_$stages/Y]
    set stage_delay [expr {($chain_end - $chain_start) / $stages}]
    # A pad at a partition pin took about 0.8 of a stage (run H2).
    set pad_delay [expr {$pads > 0 ? ($pin - $chain_end) / $pads : 0.8 * $stage_delay}]
    # A partition's chain ends in the channel just outside the pin edge,
    # and its fewest stages count to there as drive_partition_clocks did.
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[[$inst getMaster] isBlock] && $pin_y <= [[$inst getBBox] yMin] + [dbu 1.0]} {
      set pin_y [expr {$pin_y - [dbu 1.5]}]
    }
    # A chain that misses its target even at its fewest stages starts one
    # net earlier on the trunk.
    set position [lsearch -exact $sources $source]
    if {$position < 0} {
      utl::error FLW 92 "chain $name does not start on the trunk"
    }
    while {1} {
      set source [lindex $sources $position]
      if {$source ne $port_net} {
        set chain_start [corner_mean_arrival [[[$source getFirstOutput] getInst] getName]/Y]
      } elseif {$stages == 0} {
        set chain_start [corner_mean_arrival trunk_root_1/A]
      }
      set need [expr {$top_mean - $internal - $chain_start}]
      lassign [driver_location $source] source_x source_y
      set length [microns [expr {abs($pin_x - $source_x) + abs($pin_y - $source_y)}]]
      set fewest [expr {max(1, 1 + int(ceil(($length - 4.0) / $stage_reach)))}]
      if {$position <= 0 || $fewest * $stage_delay <= $need + $tolerance} {
        break
      }
      incr position -1
      set stages 0
    }
    if {$source eq $port_net} {
      set late [expr {max($late, $fewest * $stage_delay - $need)}]
      set room [expr {$need - $fewest * $stage_delay}]
      set spare [expr {$spare eq "" ? $room : min($spare, $room)}]
    }
    dict set plans $name [list $iterm $stages $pads $stage_delay $pad_delay $need $fewest \
      [expr {$pin + $internal - $top_mean}] $source $pin_x $pin_y]
  }

  # The top's tree later or earlier by whole root stages
  set root_stages [chain_length trunk_root]
  set root_delay [expr {([corner_mean_arrival trunk_root_${root_stages}/Y] \
    - [corner_mean_arrival trunk_root_1/A]) / $root_stages}]
  set root_change 0
  if {$late > 0.3 * $root_delay} {
    set root_change [expr {int(ceil($late / $root_delay))}]
  } elseif {$spare ne "" && $spare > $root_delay && $root_stages > 1} {
    set root_change [expr {-min($root_stages - 1, int(floor($spare / $root_delay)))}]
  }
  if {$root_change != 0} {
    set root_loads [lmap iterm [[[block] findNet trunk_root_${root_stages}_net] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    lassign [[lindex $root_loads 0] getAvgXY] found root_x root_y
    remove_clock_chain trunk_root $port_net $root_stages
    build_clock_chain trunk_root $port_net $root_loads $start [list $root_x $root_y] \
      [expr {$root_stages + $root_change}] $master_name
    puts [format "partition clocks: %+d root stages (%.1f ps a stage), top registers' mean %.1f ps" \
      $root_change $root_delay $top_mean]
    return 1
  }

  # Stages and pads nearest each chain's need
  set changed 0
  dict for {name plan} $plans {
    lassign $plan iterm stages pads stage_delay pad_delay need fewest error source pin_x pin_y
    if {abs($error) <= $tolerance && $stages > 0} {
      puts [format "partition clocks: %-10s %2d stages %d pads, mean error %+6.1f ps" $name $stages $pads $error]
      continue
    }
    set best ""
    for {set count $fewest} {$count <= max($fewest, $stages) + 12} {incr count} {
      for {set pad_count 0} {$pad_count <= $max_pads} {incr pad_count} {
        set miss [expr {abs($need - $count * $stage_delay - $pad_count * $pad_delay)}]
        if {$best eq "" || $miss < [lindex $best 2] - 0.5} {
          set best [list $count $pad_count $miss]
        }
      }
    }
    lassign $best new_stages new_pads miss
    puts [format "partition clocks: %-10s %2d stages %d pads, mean error %+6.1f ps, now %2d stages %d pads\
      (%.1f ps a stage, %.1f a pad)" $name $stages $pads $error $new_stages $new_pads $stage_delay $pad_delay]
    if {$new_stages == $stages && $new_pads == $pads} {
      continue
    }
    set old_stages [chain_length $name]
    set old_source [[[[block] findInst ${name}_1] findITerm A] getNet]
    set chain_net [[block] findNet ${name}_${old_stages}_net]
    if {$pads > 0} {
      remove_clock_chain ${name}_pad $chain_net $pads
    }
    remove_clock_chain $name $old_source $old_stages
    $iterm disconnect
    set chain_net [build_clock_chain $name $source [list $iterm] [driver_location $source] [list $pin_x $pin_y] \
      $new_stages $master_name]
    if {$new_pads > 0} {
      build_clock_chain ${name}_pad $chain_net [list $iterm] [list $pin_x $pin_y] [list $pin_x $pin_y] \
        $new_pads $pad_master
    }
    incr changed
  }
  return $changed
}

# Partition chains and root stages refitted in rounds, each on a fresh
# global route.
proc fit_partition_clocks_on_global_route {pins libraries master_name stage_reach pad_master tolerance rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed [refit_partition_clocks $pins $libraries $master_name $stage_reach $pad_master $tolerance]
    puts "partition clocks at global route: round $round, $changed changes"
    if {$changed == 0} {
      break
    }
    detailed_placement
    global_route -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
  }
  foreach corner {slow fast} {
    set line [format "partition clocks: at %s, top registers' mean %.1f ps, partition pins" $corner \
      [register_latency_mean core_clk $corner]]
    foreach entry $pins {
      set iterm [lindex $entry 0]
      append line [format " %s %.1f" [[$iterm getInst] getName] [clock_arrival_ps [chain_probe $iterm] $corner]]
    }
    puts $line
  }
}

# --------------------------------------------------------------------------
# Partition clock tree: trunk, gate clones, leaves and macro branches
# --------------------------------------------------------------------------
# The tree builder gives the clock gates a tree of their own and builds
# another below each gate, so gated and free registers end at different
# depths (run C1). A partition that sets clock_gate_cluster_size instead
# clones each gate for every cluster of its registers, and the clones drive
# their registers directly, as leaf buffers would.

# The register pins that a clock gate drives, each as {iterm x y}
proc clock_gate_members {gate} {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $y]
    }
  }
  return $members
}

# A clone of a clock gate, of master, named clone_name, on the gate's clock,
# enable and test enable, driving a new clock net net_name, to which the
# register pins of members (each {iterm x y}) move.
proc clock_gate_clone {gate master clone_name net_name members} {
  set clone [odb::dbInst_create [block] $master $clone_name]
  set net [odb::dbNet_create [block] $net_name]
  $net setSigType CLOCK
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  return $clone
}

# Each clock gate split into clones of master_name, one beside each group of
# at most size registers within span um. The first group keeps the original
# gate.
proc clone_clock_gates {size span master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set gates [lmap inst [[block] getInsts] {
    expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
  }]
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set members [clock_gate_members $gate]
    set index 0
    foreach group [split_groups $members $size $span] {
      if {$index == 0} {
        set clone $gate
        set net $output
      } else {
        set clone [clock_gate_clone $gate $master "[$gate getName]_clone$index" "[$output getName]_clone$index" \
          $group]
        incr clones
      }
      set x 0
      set y 0
      foreach member $group {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      $clone swapMaster $master
      $clone setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $clone setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gates: [llength $gates] gates, $clones clones of at most $size registers within $span um"
}

# Clock pins of registers and clock gates on a clock port's net, the
# trunk's loads.
proc clock_port_loads {port_name} {
  set net [[[block] findBTerm $port_name] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The trunk: a chain of master_name buffers from the clock port to the
# centre of its loads, at most reach um apart. Returns its last net, the
# root of the tree.
proc build_clock_trunk {port_name master_name reach} {
  set port_net [[[block] findBTerm $port_name] getNet]
  set loads [clock_port_loads $port_name]
  set x 0.0
  set y 0.0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found load_x load_y
    set x [expr {$x + double($load_x) / [llength $loads]}]
    set y [expr {$y + double($load_y) / [llength $loads]}]
  }
  # A level may move the end off the centre (clock_trunk_end, top).
  if {[llength [info procs ::clock_trunk_end]] > 0} {
    lassign [clock_trunk_end $x $y] x y
  }
  set start [driver_location $port_net]
  set length [microns [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]]
  set stages [expr {max(1, int(ceil($length / $reach)))}]
  set root [build_clock_chain clock_trunk $port_net $loads $start [list $x $y] $stages $master_name]
  puts [format "clock trunk: %d stages over %.1f um to (%.1f, %.1f), %d loads" \
    $stages $length [microns $x] [microns $y] [llength $loads]]
  return [$root getName]
}

# Whether a clock pin's leaf is padded and split: every one, or with
# padded_clock (top) only those of that clock, so that the ring_clk
# leaves are not padded to core_clk's latency. Lone leaves on chains of
# their own (detach_lone_leaves) are fitted with the partitions' chains.
proc padded_sink {name} {
  if {![info exists ::padded_clock]} {
    return 1
  }
  if {[info exists ::clock_lone_leaves]} {
    set driver [[[sta::sta_to_db_pin [get_pins $name]] getNet] getFirstOutput]
    if {$driver ne "NULL" && [dict exists $::clock_lone_leaves [[$driver getInst] getName]]} {
      return 0
    }
  }
  foreach clock [get_property [get_pins $name] clocks] {
    if {[get_name $clock] eq $::padded_clock} {
      return 1
    }
  }
  return 0
}

# Registers of each leaf driver (clock gate or tree buffer) with their
# latency at a corner: driver name -> {pin time ...}.
proc leaf_groups {corner} {
  set groups {}
  dict for {name time} [sink_latencies $corner] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || ![padded_sink $name]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    # A driver that also feeds buffers or gates is no leaf.
    set leaf 1
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(BUF|ICG)} [[[$load getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      dict lappend groups [[$driver getInst] getName] $time
    }
  }
  return $groups
}

# Leaves whose registers' mean comes early get delay buffers of master_name
# ahead of their driver (clock gate or tree buffer), a whole stage at a
# time, towards the latest unpadded leaf at the slow corner. A stage's delay
# is measured first on the earliest leaf, and later passes correct only
# gaps over tolerance times a stage, so that the padding cannot oscillate.
proc balance_clock_leaves {master_name tolerance {passes 3}} {
  set stages_of {}
  set count 0
  set stage_delay ""
  for {set pass 1} {$pass <= $passes} {incr pass} {
    estimate_parasitics -placement
    set means {}
    dict for {driver times} [leaf_groups slow] {
      dict set means $driver [mean $times]
    }
    set target ""
    set earliest ""
    dict for {driver value} $means {
      if {![dict exists $stages_of $driver] && ($target eq "" || $value > $target)} {
        set target $value
      }
      if {$earliest eq "" || $value < [dict get $means $earliest]} {
        set earliest $driver
      }
    }
    if {$stage_delay eq ""} {
      set stage_delay [pad_stage_delay $earliest $master_name]
      puts [format "clock leaves: %.1f ps a stage of %s" $stage_delay $master_name]
    }
    set changed 0
    set widest 0.0
    dict for {driver value} $means {
      set gap [expr {$target - $value}]
      set widest [expr {max($widest, abs($gap))}]
      set old 0
      if {[dict exists $stages_of $driver]} {
        lassign [dict get $stages_of $driver] old prefix source
      }
      set new [expr {max(0, $old + int(round($gap / $stage_delay)))}]
      if {abs($gap) <= $tolerance * $stage_delay || $new == $old} {
        continue
      }
      set inst [[block] findInst $driver]
      set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
      if {$old > 0} {
        remove_clock_chain $prefix [[block] findNet $source] $old
      } else {
        set prefix "clock_pad_[incr count]"
        set source [[$iterm getNet] getName]
      }
      lassign [$iterm getAvgXY] found x y
      if {$new > 0} {
        build_clock_chain $prefix [[block] findNet $source] [list $iterm] [list $x $y] [list $x $y] \
          $new $master_name
        dict set stages_of $driver [list $new $prefix $source]
      } else {
        dict unset stages_of $driver
      }
      incr changed
    }
    puts [format "clock leaves: pass %d, %d leaves, latest unpadded mean %.1f ps, widest gap %.1f ps, %d changed" \
      $pass [dict size $means] $target $widest $changed]
    if {$changed == 0} {
      break
    }
  }
  set total 0
  dict for {driver entry} $stages_of {
    incr total [lindex $entry 0]
  }
  puts "clock leaves: $total delay buffers ahead of [dict size $stages_of] leaves"
}

# Delay of one pad stage at the slow corner, from a trial chain of two on a
# leaf, which is taken out again.
proc pad_stage_delay {driver master_name} {
  set inst [[block] findInst $driver]
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  set source [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  build_clock_chain clock_pad_trial $source [list $iterm] [list $x $y] [list $x $y] 2 $master_name
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delay [expr {([clock_arrival_ps clock_pad_trial_2/Y] - [clock_arrival_ps clock_pad_trial_1/A]) / 2.0}]
  remove_clock_chain clock_pad_trial $source 2
  return $delay
}

# Each register file on a branch of its own from the tree's root: a chain
# of master_name buffers from the root's driver to the macro's pin edge,
# with as many stages as put its clock pins lead ps ahead of the registers'
# mean at the slow corner.
proc branch_macro_clocks {macro_pins root_name lead master_name reach} {
  if {[llength $macro_pins] == 0} {
    return
  }
  set times {}
  dict for {name time} [sink_latencies slow] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm ne "NULL" && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend times $time
    }
  }
  set target [expr {[mean $times] - $lead}]

  # Sources from the trunk's end back to the clock port: a branch starts at
  # the latest one from which it still reaches its pins by the target.
  set sources [list [[block] findNet $root_name]]
  set driver [[lindex $sources 0] getFirstOutput]
  while {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[[$driver getInst] findITerm A] getNet]
    lappend sources $input
    set driver [$input getFirstOutput]
  }

  # A level that names macro_clock_root_buffer starts every branch that
  # would load the port or the trunk's first stages at one buffer of that
  # master beside the clock port instead. On the ingress, six branches there
  # made every flop 28 ps later once the target was set (run IC2).
  if {[info exists ::macro_clock_root_buffer]} {
    set port_net [lindex $sources end]
    set start [driver_location $port_net]
    set root_net [build_clock_chain macro_clock_root $port_net {} $start $start 1 $::macro_clock_root_buffer]
    set sources [list [lindex $sources 0] $root_net]
  }

  set groups {}
  foreach entry $macro_pins {
    dict lappend groups [[[lindex $entry 0] getInst] getName] [lindex $entry 0]
  }
  set saved $::trunk_corner
  set ::trunk_corner slow
  dict for {macro pins} $groups {
    set end [macro_clock_end $macro $pins]
    set prefix "macro_clock_[regsub -all {[^A-Za-z0-9]+} $macro _]"
    set probe $macro/[[[lindex $pins 0] getMTerm] getName]
    foreach source $sources {
      lassign [fit_clock_chain $prefix $source $pins [driver_location $source] $end \
        $master_name $target $probe $reach] stages arrival
      if {$arrival <= $target + 5.0 || $source eq [lindex $sources end]} {
        break
      }
      remove_clock_chain $prefix $source $stages
    }
    puts [format "macro clock %-44s from %-18s %2d stages, %6.1f ps (target %.1f ps)" \
      $macro [$source getName] $stages $arrival $target]
  }
  set ::trunk_corner $saved
}

# Registers on a clock port's net without a gate, grouped as the clock
# gates' clones are, each group behind a leaf buffer of master_name. Gated
# and free registers then both hang one cell below the tree.
proc cluster_free_registers {port_name size span master_name {prefix clock_leaf}} {
  set master [[ord::get_db] findMaster $master_name]
  set net [[[block] findBTerm $port_name] getNet]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $y]
    }
  }
  set count 0
  foreach group [split_groups $members $size $span] {
    incr count
    set buffer [odb::dbInst_create [block] $master ${prefix}_$count]
    set output [odb::dbNet_create [block] ${prefix}_${count}_net]
    $output setSigType CLOCK
    set x 0
    set y 0
    foreach member $group {
      lassign $member iterm member_x member_y
      $iterm disconnect
      $iterm connect $output
      incr x $member_x
      incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
  }
  puts "free registers: [llength $members] behind $count leaf buffers"
}

# A tree of master_name buffers below a net, level by level from its loads,
# at most limit loads a buffer and each buffer at the centre of its loads.
# Every load ends the same number of levels below the net, and each level
# takes the same share of the fanout, so that 336 leaves get 49 and 8
# buffers rather than 64 and 8. A level that sets clock_level_on_loads
# places each buffer on its load nearest the group's centre, since a centre
# can fall inside a partition, and one with clock_level_gap groups no loads
# across a gap of that many um (top).
proc build_clock_levels {net_name limit master_name {prefix clock_level}} {
  set net [[block] findNet $net_name]
  set master [[ord::get_db] findMaster $master_name]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend members [list $iterm $x $y]
    }
  }
  set loads [llength $members]
  set levels 0
  while {pow($limit, $levels + 1) < $loads} {
    incr levels
  }
  set fanout [expr {pow($loads, 1.0 / ($levels + 1))}]
  set level 0
  set count 0
  while {[llength $members] > $limit} {
    set next {}
    set groups [expr {max(int(ceil($loads / pow($fanout, $level + 1) - 1e-6)), ([llength $members] + $limit - 1) / $limit)}]
    foreach group [split_even $members $groups [expr {[info exists ::clock_level_gap] ? $::clock_level_gap : ""}]] {
      set name ${prefix}_${level}_[incr count]
      lappend next [buffer_group $master $name $net $group CLOCK [info exists ::clock_level_on_loads]]
    }
    set members $next
    incr level
  }
  puts "clock levels: $loads loads below $net_name, $count buffers in $level levels"
}

# --------------------------------------------------------------------------
# Partition clock tree refitted on global-route parasitics
# --------------------------------------------------------------------------
# The placement estimate misses the routed upper levels of the tree, so a
# tree padded on it spread over 61 ps once extracted, against 30.5 ps
# estimated (run V13). The leaves and the register file branches are
# therefore fitted again once the clock nets are routed globally.

# Delay buffers named prefix_N ahead of a pin, nearest first, and the net
# that feeds the first of them.
proc clock_chain_above {iterm prefix} {
  set chain {}
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  while {$driver ne "NULL" && [string match ${prefix}* [[$driver getInst] getName]]} {
    lappend chain [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [$net getFirstOutput]
  }
  return [list $net $chain]
}

# The chain ahead of a pin replaced by one buffer of each of masters,
# nearest the source first (none for an empty list), beside the pin.
proc set_clock_pads {iterm masters prefix} {
  lassign [clock_chain_above $iterm clock_pad_] source chain
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [lsearch -exact $chain [$load getInst]] < 0} {
        $load disconnect
        $load connect $source
      }
    }
  }
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  if {[llength $masters] > 0} {
    lassign [$iterm getAvgXY] found x y
    build_clock_chain $prefix $source [list $iterm] [list $x $y] [list $x $y] [llength $masters] \
      [lindex $masters 0]
    set index 0
    foreach master_name $masters {
      [[block] findInst ${prefix}_[incr index]] swapMaster [[ord::get_db] findMaster $master_name]
    }
  }
}

proc clock_leaf_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Registers of each leaf with their latency and clock-pin slew at the slow
# corner: driver name -> {{pin time slew} ...}.
proc leaf_sinks {} {
  set groups {}
  dict for {name time} [sink_latencies slow] {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] || ![padded_sink $name]} {
      continue
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend groups [[$driver getInst] getName] [list $iterm $time [get_property $pin slew_max]]
    }
  }
  return $groups
}

# Leaves whose worst clock-pin slew at the slow corner exceeds limit ps are
# split in two by a median cut. The new half gets a clone of the gate, or a
# leaf buffer of the same master, fed from ahead of the old leaf's pads.
proc split_slow_leaves {limit} {
  set split 0
  dict for {driver members} [leaf_sinks] {
    set slews [lmap member $members {lindex $member 2}]
    if {[tcl::mathfunc::max {*}$slews] <= $limit || [llength $members] < 2} {
      continue
    }
    set inst [[block] findInst $driver]
    set master [$inst getMaster]
    set gate [string match ICG* [$master getName]]
    lassign [clock_chain_above [clock_leaf_input $inst] clock_pad_] source chain
    set points {}
    foreach member $members {
      set iterm [lindex $member 0]
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set groups [split_groups $points [expr {([llength $points] + 1) / 2}]]
    set stem [expr {$gate ? "[regsub {_clone\d+$} $driver {}]_clone" : "clock_leaf_"}]
    set index 1
    while {[[block] findInst $stem$index] ne "NULL"} {
      incr index
    }
    set name $stem$index
    set new [odb::dbInst_create [block] $master $name]
    set output [odb::dbNet_create [block] ${name}_net]
    $output setSigType CLOCK
    if {$gate} {
      [$new findITerm CLK] connect $source
      foreach pin {ENA SE} {
        [$new findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      [$new findITerm GCLK] connect $output
    } else {
      [$new findITerm A] connect $source
      [$new findITerm Y] connect $output
    }
    set x 0
    set y 0
    foreach member [lindex $groups 1] {
      lassign $member iterm member_x member_y
      $iterm disconnect
      $iterm connect $output
      incr x $member_x
      incr y $member_y
    }
    $new setLocation [expr {$x / [llength [lindex $groups 1]]}] [expr {$y / [llength [lindex $groups 1]]}]
    $new setPlacementStatus PLACED
    # The old leaf goes to the centre of the half it keeps.
    set x 0
    set y 0
    foreach member [lindex $groups 0] {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    $inst setLocation [expr {$x / [llength [lindex $groups 0]]}] [expr {$y / [llength [lindex $groups 0]]}]
    $inst setPlacementStatus PLACED
    incr split
  }
  return $split
}

# Delay of each pad master at the slow corner, measured on up to 24 pads in
# place that drive a leaf, each swapped to the master in turn: master ->
# ps, from the pad's input to the leaf's clock pin.
proc clock_pad_delays {masters} {
  set pads {}
  foreach inst [[block] getInsts] {
    if {[string match clock_pad_* [$inst getName]] && [llength $pads] < 24} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal] && ![string match clock_pad_* [[$load getInst] getName]]} {
          lappend pads [list $inst [$inst getMaster] $load]
        }
      }
    }
  }
  set delays {}
  foreach master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    foreach pad $pads {
      [lindex $pad 0] swapMaster $master
    }
    sta::worst_slack_cmd max
    set values {}
    foreach pad $pads {
      lassign $pad inst old load
      lappend values [expr {[clock_arrival_ps [[$load getInst] getName]/[[$load getMTerm] getName]] \
        - [clock_arrival_ps [$inst getName]/A]}]
    }
    dict set delays $master_name [mean $values]
  }
  foreach pad $pads {
    [lindex $pad 0] swapMaster [lindex $pad 1]
  }
  sta::worst_slack_cmd max
  return $delays
}

# Pad masters whose delays (clock_pad_delays) add up nearest to need ps:
# as few pads as reach it, all but the last of the master nearest to an
# even share, the last fitted to the rest.
proc clock_pad_choice {delays need} {
  set shortest [tcl::mathfunc::min {*}[dict values $delays]]
  set longest  [tcl::mathfunc::max {*}[dict values $delays]]
  if {$need < $shortest / 2} {
    return {}
  }
  set count [expr {max(1, int(ceil($need / $longest)))}]
  set chosen {}
  set rest $need
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {$index < $count ? $need / $count : $rest}]
    set best ""
    dict for {master_name delay} $delays {
      if {$best eq "" || abs($delay - $share) < abs([dict get $delays $best] - $share)} {
        set best $master_name
      }
    }
    lappend chosen $best
    set rest [expr {$rest - [dict get $delays $best]}]
  }
  return $chosen
}

# One round of padding: every leaf's chain is fitted so that its registers'
# mean arrives at target ps, by default the latest leaf as it would arrive
# without pads. Leaves within tolerance ps stay. Returns the target and the
# leaves changed, and puts the round's figures.
proc pad_leaves_round {delays tolerance round {target ""}} {
  set leaves {}
  set latest ""
  set flops {}
  dict for {driver members} [leaf_sinks] {
    set inst [[block] findInst $driver]
    set input [clock_leaf_input $inst]
    lassign [clock_chain_above $input clock_pad_] source chain
    set times [lmap member $members {lindex $member 1}]
    lappend flops {*}$times
    set value [mean $times]
    set chain_delay 0.0
    if {[llength $chain] > 0} {
      set chain_delay [expr {[clock_arrival_ps [$inst getName]/[[$input getMTerm] getName]] \
        - [clock_arrival_ps [[lindex $chain end] getName]/A]}]
    }
    set masters [lreverse [lmap pad $chain {[$pad getMaster] getName}]]
    dict set leaves $driver [list $input $masters $value $chain_delay]
    if {$latest eq "" || $value - $chain_delay > $latest} {
      set latest [expr {$value - $chain_delay}]
    }
  }
  if {$target eq ""} {
    set target $latest
  }
  set changed 0
  set widest 0.0
  dict for {driver entry} $leaves {
    lassign $entry input old value chain_delay
    set gap [expr {$target - $value}]
    set widest [expr {max($widest, abs($gap))}]
    set new [clock_pad_choice $delays [expr {$chain_delay + $gap}]]
    if {abs($gap) <= $tolerance || $new eq $old} {
      continue
    }
    incr changed
    set_clock_pads $input $new clock_pad_g${round}_$changed
  }
  puts [format "clock tree at global route: round %d, %d leaves, flops %.1f to %.1f ps (mean %.1f),\
    target %.1f ps, widest gap %.1f ps, %d leaves padded again" $round [dict size $leaves] \
    [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] [mean $flops] $target $widest $changed]
  return [list $target $changed]
}

# Each register file branch given a stage more or less where its clock
# pins miss the flops' mean less lead by over tolerance ps at the slow
# corner. Returns the branches changed.
proc refit_macro_branches {lead tolerance master_name} {
  set times {}
  set macros {}
  dict for {name time} [sink_latencies slow] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macros [[$iterm getInst] getName] $iterm
    } else {
      lappend times $time
    }
  }
  set target [expr {[mean $times] - $lead}]
  set changed 0
  dict for {macro pins} $macros {
    set prefix "macro_clock_[regsub -all {[^A-Za-z0-9]+} $macro _]"
    lassign [clock_chain_above [lindex $pins 0] $prefix] source chain
    set stages [llength $chain]
    set probe $macro/[[[lindex $pins 0] getMTerm] getName]
    set arrival [clock_arrival_ps $probe]
    set start [clock_arrival_ps [[lindex $chain end] getName]/A]
    set stage_delay [expr {($arrival - $start) / $stages}]
    set error [expr {$arrival - $target}]
    set new [expr {max(1, $stages - int(round($error / $stage_delay)))}]
    puts [format "macro clock %-44s %2d stages, %6.1f ps (target %.1f ps, %.1f ps a stage)%s" $macro $stages \
      $arrival $target $stage_delay [expr {abs($error) > $tolerance && $new != $stages ? ", now $new" : ""}]]
    if {abs($error) <= $tolerance || $new == $stages} {
      continue
    }
    set start [driver_location $source]
    set end [macro_clock_end $macro $pins]
    remove_clock_chain $prefix $source $stages
    build_clock_chain $prefix $source $pins $start $end $new $master_name
    incr changed
  }
  return $changed
}

# Levels and pads below the tree's root taken out, and built again for the
# leaves as they now stand. Register file branches and the chains that
# start on the root (the top's partition chains) stay.
proc rebuild_clock_levels {root_name limit master_name} {
  set root [[block] findNet $root_name]
  set old {}
  foreach inst [[block] getInsts] {
    if {[regexp {^clock_(level|pad)_} [$inst getName]]} {
      lappend old $inst
    }
  }
  foreach inst $old {
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && ![regexp {^clock_(level|pad)_} [[$load getInst] getName]]} {
        $load disconnect
        $load connect $root
      }
    }
  }
  foreach inst $old {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set branches {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(macro_clock|trunk)_} [[$iterm getInst] getName]]} {
      lappend branches $iterm
      $iterm disconnect
    }
  }
  build_clock_levels $root_name $limit $master_name
  foreach iterm $branches {
    $iterm connect $root
  }
}

# The whole refit. The clock nets are routed with the rest, leaves whose
# slew exceeds slew_limit are split (two rounds at most), and the levels
# and pads are built again for them. Then rounds of padding and register
# file branches follow until one changes nothing.
proc fit_tree_on_global_route {root_name rounds slew_limit pad_master pad_masters tolerance lead \
    macro_master level_fanout level_master} {
  global route_adjustments min_routing_layer clock_min_routing_layer top_routing_layer
  set_routing_layers -signal $min_routing_layer-$top_routing_layer \
    -clock $clock_min_routing_layer-$top_routing_layer
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -allow_congestion -congestion_iterations 10
  estimate_parasitics -global_routing

  set splits 0
  for {set round 1} {$round <= 2} {incr round} {
    sta::worst_slack_cmd max
    global_route -start_incremental
    set changed [split_slow_leaves $slew_limit]
    detailed_placement
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    puts "clock tree at global route: $changed leaves split over $slew_limit ps of slew"
    incr splits $changed
    if {$changed == 0} {
      break
    }
  }
  if {$splits > 0} {
    rebuild_clock_levels $root_name $level_fanout $level_master
    balance_clock_leaves $pad_master $::clock_pad_tolerance
    detailed_placement
    global_route -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
  }

  # Each padding round is routed globally afresh: rounds on incremental
  # routes read 33.3 ps of flop skew where a fresh global route of the same
  # tree read 65.4 ps and the routed tree 62.9 ps (runs C9, R9). The target
  # is kept from the first round, since a reroute moves a leaf by several
  # ps and a target that followed the latest leaf would pad the whole tree
  # again.
  set delays [clock_pad_delays $pad_masters]
  puts "clock tree at global route: pad delays (ps) [dict map {master delay} $delays {format %.1f $delay}]"
  set target ""
  for {set round 1} {$round <= $rounds} {incr round} {
    sta::worst_slack_cmd max
    lassign [pad_leaves_round $delays $tolerance $round $target] target changed
    incr changed [refit_macro_branches $lead [expr {[dict get $delays $pad_master] * 0.6}] $macro_master]
    detailed_placement
    global_route -allow_congestion -congestion_iterations 10
    estimate_parasitics -global_routing
    if {$changed == 0} {
      break
    }
  }
}
