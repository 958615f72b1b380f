# ==========================================================================
# eco_function.tcl : functional ECO edits on the routed level
# ==========================================================================
# ECO_EDITS is the Tcl written by scripts/eco_patch.py. Its commands are
# the procedures below.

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
    utl::error FLW 60 "eco: no [string tolower $kind] named $name"
  }
  return $object
}

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] 1
}

proc eco_add_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    utl::error FLW 61 "eco: net $name exists already"
  }
  eco_touch [odb::dbNet_create [block] $name]
}

proc eco_add_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 62 "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [block] $master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 63 "eco: cannot create $name"
  }
  dict set ::eco_cells $name 1
}

proc eco_connect {inst_name pin net_name} {
  set inst [eco_find Inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 64 "eco: $inst_name has no pin $pin"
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
    utl::warn FLW 65 "eco: $name is dont_touch and stays"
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
      utl::error FLW 66 "eco: [llength $waiting] new cells connect to no placed cell, first [lindex $waiting 0]"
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
# Edits
# --------------------------------------------------------------------------
# The fill goes first, so that the new cells find room, and is placed
# again after legalization.
remove_fillers
source $::env(ECO_EDITS)
set new_cells [dict keys $::eco_cells]
puts "eco: [llength $new_cells] cells added, $::eco_removed removed, [dict size $::eco_nets] nets touched"

place_at_centroids $new_cells
join_clocks
global_connect

# --------------------------------------------------------------------------
# Legalization of the new cells
# --------------------------------------------------------------------------
# Every other instance is locked, so that only the new cells move, and
# gets its own status back afterwards.
set statuses {}
foreach inst [[block] getInsts] {
  if {![dict exists $::eco_cells [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [[block] findInst $name] setPlacementStatus $status
}

check_placement -verbose
filler_placement $filler_cells
global_connect
write_figures $stage.figures eco_function

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
set routed_nets {}
foreach name [lsort [dict keys $::eco_nets]] {
  if {[[block] findNet $name] ne "NULL"} {
    lappend routed_nets $name
  }
}
set stream [open $stage.nets w]
puts $stream [join $routed_nets "\n"]
close $stream

# The routing of the touched nets belongs to eco_route.tcl. Without it,
# the database is written with those nets unrouted or open.
if {[file exists $flow_dir/pnr/eco_route.tcl]} {
  source $flow_dir/pnr/eco_route.tcl
}
if {[llength [info procs eco_route]] > 0} {
  eco_route $routed_nets
} else {
  utl::warn FLW 67 "eco: no eco_route procedure, [llength $routed_nets] nets left for routing"
}

write_db $::env(OUTPUT_DB)
