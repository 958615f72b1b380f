# ==========================================================================
# layout_targets.tcl : final layout of a level against the plan's targets
# ==========================================================================
# LEVEL=fbwc_slice INPUT_DB=build/fbwc_slice/6_final.odb \
#   SPEF=build/fbwc_slice/6_final_slow.spef SDC=constraints/fbwc_slice_func.sdc \
#   openroad -no_init -exit scripts/layout_targets.tcl
# Exits with 1 on any miss, and with 2 when something cannot be read.

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/scripts/flat_timing/checks.tcl

set level   $::env(LEVEL)
set no_spef [setting NO_SPEF 0]
set spef    [setting SPEF ""]

set inputs [list [setting INPUT_DB ""] [setting SDC ""]]
if {!$no_spef} {
  lappend inputs $spef
}
foreach file_name $inputs {
  if {$file_name eq "" || ![file readable $file_name]} {
    problem "missing [expr {$file_name eq "" ? "input (INPUT_DB, SDC or SPEF not set)" : $file_name}]"
  }
}
if {[llength $problems]} {
  puts "layout_targets: $level cannot run"
  exit 2
}

# --------------------------------------------------------------------------
# Design, Liberty and constraints
# --------------------------------------------------------------------------
# The flow's own opening, at the slow corner alone. A failure after the
# database is read still leaves the geometric checks.
set ::env(CORNER) slow
set ::SIGNOFF_MODE func
if {[catch {source $repository/flow/pnr/open.tcl} message]} {
  problem "cannot open $level: $message"
}
set level $::env(LEVEL)
if {[ord::get_db_block] eq "NULL"} {
  puts "layout_targets: $level cannot run"
  exit 2
}
set timed [expr {[llength $problems] == 0}]

set physical_types {CORE_SPACER CORE_WELLTAP}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
# The plan's utilization sizes a partition: cells, taps and macros over the
# core after detailed placement, before the clock tree (PLACED_DB). The
# final figure is reported beside it with what the tree and repair added.
# cell_areas leaves the fillers and decaps out already.
proc used_area {areas} {
  return [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]
}

set areas [cell_areas]
lassign [core_box_um] x1 y1 x2 y2
set core_area [expr {($x2 - $x1) * ($y2 - $y1)}]
set utilization [expr {100.0 * [used_area $areas] / $core_area}]
if {$level in $partitions} {
  set placed_db [setting PLACED_DB ""]
  set target [expr {100.0 * $target_utilization}]
  if {$placed_db eq "" || ![file readable $placed_db]} {
    problem "missing placed database [expr {$placed_db eq "" ? "(PLACED_DB not set)" : $placed_db}]"
  } else {
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $placed_db
    set placed_area 0.0
    set placed_cells 0
    foreach inst [[[$placed getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
      }
      if {[$master isBlock] || [$master isCore]} {
        set placed_area [expr {$placed_area + [master_area $master]}]
        incr placed_cells
      }
    }
    set placed_utilization [expr {100.0 * $placed_area / $core_area}]
    set misses {}
    if {abs($placed_utilization - $target) > 1.0} {
      lappend misses [format "%.2f%% placed against %.0f%% (within 1 point)" $placed_utilization $target]
    }
    verdict utilization $misses [format "%.2f%% placed (target %.0f%%)" $placed_utilization $target]
    puts [format "NOTE  %-20s %.2f%% final, %+d cells and %+.2f points after placement" final_utilization \
      $utilization [expr {[dict get $areas cell_count] + [dict get $areas tap_count] + [dict get $areas macro_count] - $placed_cells}] \
      [expr {$utilization - $placed_utilization}]]
  }
} else {
  puts [format "NOTE  %-20s %.2f%% with the partitions, no target" utilization $utilization]
}

# --------------------------------------------------------------------------
# Channels
# --------------------------------------------------------------------------
# Each block (a macro, or a partition in the top) with its nearest
# neighbour to the east and to the north that overlaps it across the
# channel.
set blocks {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
foreach first $blocks {
  lassign $first name ax1 ay1 ax2 ay2
  set east  ""
  set north ""
  foreach second $blocks {
    lassign $second other bx1 by1 bx2 by2
    if {$bx1 >= $ax2 && $by1 < $ay2 && $ay1 < $by2 && ($east eq "" || $bx1 - $ax2 < [lindex $east 1])} {
      set east [list $other [expr {$bx1 - $ax2}]]
    }
    if {$by1 >= $ay2 && $bx1 < $ax2 && $ax1 < $bx2 && ($north eq "" || $by1 - $ay2 < [lindex $north 1])} {
      set north [list $other [expr {$by1 - $ay2}]]
    }
  }
  foreach neighbour [list $east $north] {
    if {$neighbour ne ""} {
      lappend channels [list $name [lindex $neighbour 0] [microns [lindex $neighbour 1]]]
    }
  }
}
set widths [lmap channel $channels {lindex $channel 2}]
lassign [spread $widths] count narrowest widest mean
set detail [format "%d channels, %.2f to %.2f um" $count $narrowest $widest]
if {[info exists max_channel]} {
  set channel_limit [limit channel_um $max_channel]
  set misses {}
  foreach channel $channels {
    lassign $channel name other width
    if {$width > $channel_limit} {
      lappend misses [format "%.2f um between %s and %s (at most %.1f)" $width $name $other $channel_limit]
    }
  }
  verdict channels $misses "$detail (at most $channel_limit um)"
} else {
  puts [format "NOTE  %-20s %s between macros, no target" channels $detail]
}

# --------------------------------------------------------------------------
# Threshold voltage mix
# --------------------------------------------------------------------------
set vt_counts {R 0 L 0 SL 0}
set logic_cells 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$master getType] in $physical_types} {
    continue
  }
  incr logic_cells
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr vt_counts $flavour
  }
}
set shares {}
foreach flavour {R L SL} {
  dict set shares $flavour [expr {$logic_cells ? 100.0 * [dict get $vt_counts $flavour] / $logic_cells : 0.0}]
}
set slvt_limit [limit slvt_share_pct 25]
set misses {}
if {[dict get $shares SL] > $slvt_limit} {
  lappend misses [format "%.1f%% SLVT (at most %s%%)" [dict get $shares SL] $slvt_limit]
}
verdict slvt_share $misses [format "RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
  [dict get $shares R] [dict get $shares L] [dict get $shares SL] $logic_cells]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
if {[info exists die_aspect]} {
  set die [[block] getDieArea]
  set ratio [expr {double([$die dx]) / [$die dy]}]
  set misses {}
  if {abs($ratio / $die_aspect - 1.0) > 0.01} {
    lappend misses [format "%.3f:1 against %.1f:1 (within 1%%)" $ratio $die_aspect]
  }
  verdict outline $misses [format "%.1f x %.1f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# --------------------------------------------------------------------------
# Clock insertion
# --------------------------------------------------------------------------
# From the level's clock pin to every register and macro clock pin, at the
# slow corner with extracted parasitics. The top also reports the arrival
# at each partition's clock pin against the plan's 240 ps budget.
if {$timed} {
  set_propagated_clock [all_clocks]
  if {$no_spef} {
    puts "NOTE: development run, parasitics estimated from placement"
    estimate_parasitics -placement
  } else {
    utl::redirectStringBegin
    set failed [catch {read_spef $spef} message]
    set log [utl::redirectStringEnd]
    set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) .*$} $log]
    if {$failed} {
      lappend messages $message
    }
    if {[llength $messages]} {
      problem "[llength $messages] messages reading $spef"
      foreach line [lrange $messages 0 4] {
        puts "        $line"
      }
    }
    utl::redirectStringBegin
    report_parasitic_annotation -report_unannotated
    set missing [loaded_unannotated [utl::redirectStringEnd]]
    if {[llength $missing]} {
      problem "[llength $missing] loaded nets without parasitics, first: [lrange $missing 0 4]"
    }
  }

  # Arrivals exist only once the timer has run
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min

  # Partition clock pins are reported apart, not as sinks
  set partition_instances {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] in $partitions} {
      lappend partition_instances [$inst getName]
    }
  }

  set insertion_limit [expr {$level in $partitions ? [limit partition_insertion_ps 350] : [limit insertion_ps 590]}]
  set misses {}
  set details {}
  set sources {}
  foreach clock [all_clocks] {
    set port [get_full_name [lindex [get_property $clock sources] 0]]
    set latency [clock_latency_ps $port slow]
    if {$latency eq ""} {
      problem "no clock arrival at $port"
      continue
    }
    dict set sources [get_name $clock] $latency
  }

  set latencies {}
  set unclocked 0
  foreach pin [clock_sink_pins $macro_masters] {
    set name [get_full_name $pin]
    if {[lindex [split $name /] 0] in $partition_instances} {
      continue
    }
    set latency [clock_latency_ps $name slow]
    set clocks [get_property $pin clocks]
    if {$latency eq "" || [llength $clocks] == 0} {
      incr unclocked
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    if {[dict exists $sources $clock]} {
      dict lappend latencies $clock [expr {$latency - [dict get $sources $clock]}]
    }
  }
  if {$unclocked} {
    lappend misses "$unclocked sinks see no clock"
  }
  dict for {clock values} $latencies {
    lassign [spread $values] count low high mean
    lappend details [format "%s %.1f to %.1f ps, mean %.1f, skew %.1f over %d sinks" \
      $clock $low $high $mean [expr {$high - $low}] $count]
    if {$high > $insertion_limit} {
      lappend misses [format "%s: %.1f ps from the pin (at most %d)" $clock $high $insertion_limit]
    }
  }
  verdict insertion $misses [join $details ", "]

  foreach name $partition_instances {
    set latency [clock_latency_ps $name/core_clk slow]
    if {$latency ne "" && [dict exists $sources core_clk]} {
      puts [format "NOTE  %-20s %s/core_clk %.1f ps from the block pin (budget 240 ps)" partition_clock \
        $name [expr {$latency - [dict get $sources core_clk]}]]
    }
  }
}

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
if {[llength $problems]} {
  puts "layout_targets: $level cannot run ([llength $problems] problems)"
  exit 2
}
if {$failures > 0} {
  puts "layout_targets: $level FAILED ($failures checks)"
  exit 1
}
puts "layout_targets: $level passed"
exit 0
