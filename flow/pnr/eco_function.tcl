# ==========================================================================
# eco_function.tcl : functional ECO edits on the routed level
# ==========================================================================
# ECO_EDITS is the Tcl written by scripts/eco_patch.py. Its commands are
# the procedures below. Without it the stage repairs the timing of an
# earlier round on its extracted parasitics, and the cells that BASE_DB
# lacks count as the ECO's own.

source [file join [file dirname [info script]] open.tcl]

set stage [file rootname $::env(OUTPUT_DB)]
set ::eco_cells {}
set ::eco_nets  {}
set ::eco_joins {}
set ::eco_removed 0

# --------------------------------------------------------------------------
# Edit commands
# --------------------------------------------------------------------------
proc eco_find {kind name} {
  set object [[block] find$kind $name]
  if {$object eq "NULL"} {
    utl::error FLW 80 "eco: no [string tolower $kind] named $name"
  }
  return $object
}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] 1
}

proc eco_add_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    utl::error FLW 81 "eco: net $name exists already"
  }
  eco_touch [odb::dbNet_create [block] $name]
}

proc eco_add_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 82 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 83 "eco: cannot create $name"
  }
  dict set ::eco_cells $name 1
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 84 "eco: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  set net [eco_find Net $net_name]
  $iterm connect $net
  eco_touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [[eco_find Inst $inst_name] findITerm $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    eco_touch [$iterm getNet]
    $iterm disconnect
  }
}

proc eco_connect_port {port net_name} {
  set bterm [eco_find BTerm $port]
  if {[$bterm getNet] ne "NULL"} {
    eco_touch [$bterm getNet]
    $bterm disconnect
  }
  set net [eco_find Net $net_name]
  $bterm connect $net
  eco_touch $net
}

# The clock and scan enable of a new register are joined once it is
# placed, from the neighbour nearest to it.
proc eco_join_clock {flop pins neighbours} {
  lappend ::eco_joins [list $flop $pins $neighbours]
}

# A dont_touch cell stays, with a warning, and its nets keep their pins.
proc eco_remove_cell {name} {
  set inst [eco_find Inst $name]
  if {[$inst isDoNotTouch]} {
    utl::warn FLW 85 "eco: $name is dont_touch and stays"
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      eco_touch [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr ::eco_removed
}

proc eco_remove_net {name} {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset ::eco_nets $name
    odb::dbNet_destroy $net
  }
}

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the centroid of the placed cells that share a
# signal net with it, cells placed before this pass only, so that cells
# next to existing logic settle first and the rest follow them. Clock,
# scan and wide nets would pull a cell towards the tree or the chain.
proc place_at_centroids {names} {
  set pending $names
  while {[llength $pending] > 0} {
    set placed_now {}
    set waiting {}
    foreach name $pending {
      set inst [[block] findInst $name]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {SE SI}
            || [llength [$net getITerms]] > 24} {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst || [lsearch -exact $pending [$other_inst getName]] >= 0} {
            continue
          }
          lassign [inst_center $other_inst] x y
          lappend xs $x
          lappend ys $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
      if {[llength $xs] == 0} {
        lappend waiting $name
        continue
      }
      lappend placed_now [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    if {[llength $placed_now] == 0} {
      utl::error FLW 86 "eco: [llength $waiting] new cells connect to no placed cell, first [lindex $waiting 0]"
    }
    foreach entry $placed_now {
      lassign $entry inst x y
      set master [$inst getMaster]
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $inst setPlacementStatus PLACED
    }
    set pending $waiting
  }
}

proc join_clocks {} {
  foreach entry $::eco_joins {
    lassign $entry flop_name pins neighbours
    set flop [eco_find Inst $flop_name]
    lassign [inst_center $flop] x y
    set nearest ""
    foreach name $neighbours {
      set other [eco_find Inst $name]
      lassign [inst_center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    set neighbour [lindex $nearest 0]
    foreach pin $pins {
      eco_connect $flop_name $pin [[[$neighbour findITerm $pin] getNet] getName]
    }
    puts [format "eco: %s clocked from the leaf of %s, %.1f um away" $flop_name \
      [$neighbour getName] [microns [lindex $nearest 1]]]
  }
}

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
# Chain lists as scan_stitch writes them (scan.tcl): a header, then per
# chain its index, clock, length, first and last flop, and its flops in
# shift order.
proc read_chain_file {path} {
  set stream [open $path r]
  set header [gets $stream]
  set chains {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\d+)\s+(\S+)\s+\d+\s+\S+\s+\S+\s*$} $line -> index clock]} {
      lappend chains [list $index $clock {}]
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && [llength $chains] > 0} {
      lset chains end 2 [concat [lindex $chains end 2] [list $name]]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 88 "$path: cannot read '$line'"
    }
  }
  close $stream
  return [list $header $chains]
}

proc write_chain_file {path header chains} {
  set stream [open $path w]
  puts $stream $header
  foreach chain $chains {
    lassign $chain index clock flops
    puts $stream [format "%-3d %-10s %6d %s %s" $index $clock [llength $flops] [lindex $flops 0] [lindex $flops end]]
    foreach flop $flops {
      puts $stream "  $flop"
    }
  }
  close $stream
}

# Each new flop goes into the chain of the nearest flop on its own clock
# leaf, between that flop and its successor: the new flop's SI takes the
# net that fed the successor's SI, and the successor's SI moves to the new
# flop's QN. Hold buffers ahead of the successor so stay in front of the
# new stage, and no chain gets a new end.
proc join_scan_chains {flops input_file output_file} {
  lassign [read_chain_file $input_file] header chains
  foreach flop_name $flops {
    set flop [eco_find Inst $flop_name]
    set followed {}
    foreach chain $chains {
      foreach name [lrange [lindex $chain 2] 0 end-1] {
        dict set followed $name 1
      }
    }
    lassign [inst_center $flop] x y
    set nearest ""
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      set other [$iterm getInst]
      if {$other eq $flop || ![dict exists $followed [$other getName]]} {
        continue
      }
      lassign [inst_center $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $other $distance]
      }
    }
    if {$nearest eq ""} {
      utl::error FLW 89 "eco: no chained flop on the clock leaf of $flop_name"
    }
    set previous [[lindex $nearest 0] getName]
    set chain_index 0
    foreach chain $chains {
      set position [lsearch -exact [lindex $chain 2] $previous]
      if {$position >= 0} {
        break
      }
      incr chain_index
    }
    set chain [lindex $chains $chain_index]
    set next [lindex $chain 2 [expr {$position + 1}]]

    set shift_net [[[eco_find Inst $next] findITerm SI] getNet]
    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      eco_add_net ${flop_name}_scan_q
      eco_connect $flop_name QN ${flop_name}_scan_q
      set output [[$flop findITerm QN] getNet]
    }
    set tie_net [[$flop findITerm SI] getNet]
    eco_disconnect $flop_name SI
    eco_connect $flop_name SI [$shift_net getName]
    eco_disconnect $next SI
    eco_connect $next SI [$output getName]
    if {$tie_net ne "NULL"} {
      remove_dead_net $tie_net
    }
    lset chains $chain_index 2 [linsert [lindex $chain 2] [expr {$position + 1}] $flop_name]
    puts [format "eco: %s joins chain %d after %s (%.1f um), ahead of %s" $flop_name \
      [lindex $chain 0] $previous [microns [lindex $nearest 1]] $next]
  }
  write_chain_file $output_file $header $chains
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
proc report_eco_timing {label} {
  set line [format "eco: %-13s setup %s ps (TNS %s ps) at slow, hold %s ps at fast, %s ps at slow" $label \
    [slack_ps [sta::worst_slack_scene slow max]] [slack_ps [sta::total_negative_slack_scene_cmd slow max]] \
    [slack_ps [sta::worst_slack_scene fast min]] [slack_ps [sta::worst_slack_scene slow min]]]
  puts $line
  lappend ::eco_timing $line
}

# Worst paths through the new cells
proc report_new_paths {file_name cells} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet $cells] -filter "direction == output"]
  set stream [open $file_name w]
  close $stream
  if {[llength $pins] == 0} {
    return
  }
  report_checks -path_delay max -corner slow -through $pins -group_path_count 5 \
    -fields {slew cap fanout} >> $file_name
  report_checks -path_delay min -corner fast -through $pins -group_path_count 5 >> $file_name
}

# --------------------------------------------------------------------------
# Routed level
# --------------------------------------------------------------------------
# The routing of the touched nets belongs to eco_route.tcl, which also
# writes the routed level. Without it the stage cannot finish.
if {![file exists $flow_dir/pnr/eco_route.tcl]} {
  utl::error FLW 87 "eco: $flow_dir/pnr/eco_route.tcl is missing, so the edits cannot be routed"
}
source $flow_dir/pnr/eco_route.tcl
source $flow_dir/pnr/scan.tcl

# With ECO_ROUTE_MODE=room the edit round routes every signal net again
# from a fresh global route (eco_room.tcl), since revision C's new nets
# did not fit the tracks that the base route leaves (runs X47 and X62).
set route_mode incremental
if {[info exists ::env(ECO_ROUTE_MODE)]} {
  set route_mode $::env(ECO_ROUTE_MODE)
}
if {$route_mode eq "room"} {
  source $flow_dir/pnr/eco_room.tcl
} elseif {$route_mode ne "incremental"} {
  utl::error FLW 107 "eco: unknown route mode $route_mode"
}

# The fill goes before the snapshot and the parasitics. The route places
# it again.
remove_fillers
set snapshot [eco_snapshot]

proc read_routed_parasitics {} {
  global corners
  set base_stage [file rootname $::env(INPUT_DB)]
  foreach corner $corners {
    set spef_file ${base_stage}_$corner.spef
    if {![file exists $spef_file]} {
      set spef_file $base_stage.spef
    }
    read_spef -corner $corner $spef_file
  }
}

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_routed_parasitics
read_sdc $::env(SDC)
set ::eco_timing {}
report_eco_timing "routed level"

# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------
if {$route_mode eq "room"} {
  eco_room_start
} else {
  eco_route_start
}
if {[info exists ::env(ECO_EDITS)]} {
  source $::env(ECO_EDITS)
  puts "eco: [dict size $::eco_cells] cells added, $::eco_removed removed, [dict size $::eco_nets] nets touched"

  place_at_centroids [dict keys $::eco_cells]
  join_clocks
  join_scan_chains [lmap entry $::eco_joins {lindex $entry 0}] \
    [file dirname $::env(INPUT_DB)]/scan_chains.txt [file dirname $::env(OUTPUT_DB)]/scan_chains.txt
  global_connect

  set new_cells [eco_new_cells $snapshot]
  eco_legalize $new_cells $new_cells
} else {
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(BASE_DB)
  set base_names {}
  foreach inst [[[$base getChip] getBlock] getInsts] {
    dict set base_names [$inst getName] 1
  }
  set new_cells {}
  foreach inst [[block] getInsts] {
    if {![dict exists $base_names [$inst getName]] && ![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      lappend new_cells $inst
    }
  }
  odb::dbDatabase_destroy $base
  puts "eco: [llength $new_cells] cells of the ECO against $::env(BASE_DB)"
}

# Placement estimates of the routed level are far off its extraction (setup
# -395 ps against 0 on the ingress), so only the new nets keep them. The
# other nets get the extracted parasitics again, and those whose pins
# changed are estimated one by one. The estimate of every net must come
# first: the repair stops (EST-0104) on nets edited since the last one.
estimate_parasitics -placement
read_routed_parasitics
set pins_before [dict get $snapshot pins]
foreach name [eco_touched_nets $snapshot] {
  if {[dict exists $pins_before $name]} {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Only the new cells may change, and only nets between new cells may take
# buffers. Every other cell and net is dont_touch for the repair, which so
# leaves the clock tree and the routed cells as they are. A net with an
# old cell on it is held too, since a buffer there would reconnect a
# dont_touch pin (ODB-0370).
set held_cells {}
set held_nets {}
set new_names {}
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
foreach inst [[block] getInsts] {
  if {![dict exists $new_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
# A gate clone takes the original's input nets, which are held when an old
# cell drives them, so cloning stops on ODB-0373 (revision C, run X21). On
# a routed round the resizer builds its buffer trees from the global
# routes, which stopped on a routed net of the ECO (RSZ-0074), so that
# round only resizes. A revision may have the setup repair of its edit
# round only resize and swap Vt too (ECO_REPAIR_SIZES_ONLY), since its
# buffers count against the ECO's cell limit. The design repair still
# buffers the new nets over a slew or capacitance limit.
set free_nets {}
set buffered_cells $new_cells
set repair_options {-skip_gate_cloning}
if {![info exists ::env(ECO_EDITS)]} {
  set buffered_cells {}
  lappend repair_options -skip_buffering
} elseif {[info exists ::env(ECO_REPAIR_SIZES_ONLY)]} {
  lappend repair_options -skip_buffering
}
foreach inst $buffered_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $free_nets [$net getName]]} {
      continue
    }
    set new_only 1
    foreach other [$net getITerms] {
      if {![dict exists $new_names [[$other getInst] getName]]} {
        set new_only 0
        break
      }
    }
    if {$new_only} {
      dict set free_nets [$net getName] 1
    }
  }
}
foreach net [[block] getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco: [llength $new_cells] cells and [dict size $free_nets] nets free for the repair"

# Routed, the new nets of revision B were slower than their placement
# estimates (setup -91 ps at SS against 0), so setup is repaired to a margin
# in ps.
set eco_setup_margin 20
repair_design -verbose
report_eco_timing "after edits"
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  -fields {slew cap fanout} > $stage.edits_setup_slow.rpt
# Pin swaps stop on a dont_touch neighbour (ODB-0370), and removing
# buffers inside the routing window on GRT-0703.
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal -skip_pin_swap {*}$repair_options -verbose
report_eco_timing "after setup"

# Old cells on paths that still fail may change Vt flavour, which keeps
# their footprint and pins, so their routing stays. A swap that the
# resizer makes to another size is taken back. Cells that drive a clock
# net stay as they are.
set masters {}
foreach inst $held_cells {
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {!$clock_driver} {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    $inst setDoNotTouch 0
  }
}
repair_timing -setup -setup_margin $eco_setup_margin -sequence vt_swap -skip_buffer_removal -skip_pin_swap -verbose
set swapped 0
set restored 0
dict for {name master_name} $masters {
  set inst [[block] findInst $name]
  set now [[$inst getMaster] getName]
  if {$now eq $master_name} {
    continue
  }
  if {[eco_cell_base $now] ne [eco_cell_base $master_name]} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr restored
  } else {
    incr swapped
  }
}
puts "eco: $swapped routed cells swapped to another flavour, $restored resizes taken back"
report_eco_timing "after Vt swaps"

foreach inst $held_cells {
  $inst setDoNotTouch 1
}
if {[catch {repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_pin_swap -verbose} message]} {
  utl::warn FLW 90 "eco: hold repair stopped: $message"
}
report_eco_timing "after hold"

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# --------------------------------------------------------------------------
# Input buffers
# --------------------------------------------------------------------------
# Sign-off wants a buffer between each input port and its logic. An input
# that reaches only the ECO's own cells, none of them a buffer, gets one
# at its pin.
set port_buffers 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
      || [llength [$net getITerms]] == 0} {
    continue
  }
  set own 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $new_names [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} {
      set own 0
      break
    }
  }
  if {!$own} {
    continue
  }
  set box [$bterm getBBox]
  incr port_buffers
  insert_buffer -buffer_cell $buffer_cell -net [$net getName] \
    -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -buffer_name eco_input_$port_buffers -net_name eco_input_${port_buffers}_net
}
puts "eco: $port_buffers input ports buffered"

set new_cells [eco_new_cells $snapshot]
eco_legalize [concat $new_cells [eco_resized_cells $snapshot]] $new_cells
report_eco_timing "legalized"
report_new_paths $stage.new_paths.rpt [lmap inst $new_cells {$inst getName}]

# --------------------------------------------------------------------------
# Route
# --------------------------------------------------------------------------
set routed_nets [lsort [eco_touched_nets $snapshot]]
set stream [open $stage.nets w]
puts $stream [join $routed_nets "\n"]
close $stream
set stream [open $stage.timing w]
puts $stream [join $::eco_timing "\n"]
close $stream
puts "eco: [llength [eco_new_cells $snapshot]] cells added, $::eco_removed removed, [llength $routed_nets] nets to route"
write_figures $stage.figures eco_function

# eco_route writes the routed level from sessions of its own, so nothing
# is written here after it. A repair that changed nothing needs no route.
if {[llength $routed_nets] == 0} {
  filler_placement $filler_cells
  global_connect
  write_db $::env(OUTPUT_DB)
} elseif {$route_mode eq "room"} {
  eco_room_route $routed_nets
} else {
  eco_route $routed_nets
}
