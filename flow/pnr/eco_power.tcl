# ==========================================================================
# eco_power.tcl : strong clock buffers moved onto the supply straps
# ==========================================================================
# A clock buffer of drive 12 or more draws its current through the M1 and
# M2 rails of its row from the nearest M5 strap of each supply. Where the
# ingress's register file branches start beside the clock pin on the east
# edge, 2.4 to 4 um east of the last straps of the logic strip, and where
# the register files' halos cut a VDD strap, the drop read 1.77% on VDD
# and 1.53% on VSS against the 1.0% limit (run V49). The flow's own grid
# analysis (analyze_power_grid at the slow corner, with the placement
# estimate of the nets) read the same buffers at 1.78% and 1.54%. Each
# such buffer that it reads over power_drop_limit moves onto the nearest
# pair of straps that covers its row outside the macros' halos, with the
# logic cells around that spot free to make room; only those cells are
# legalized, and their nets are routed again by the ECO stage's route
# passes (eco_route.tcl). The analysis runs again on the moved cells and
# its figures are logged. With no buffer to move, the database passes
# through unchanged.

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl
source $flow_dir/pnr/eco_route.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Drop in percent of the supply above which a strong clock buffer moves.
# Buffers of the same master on a strap pair read 0.2 to 0.6% in run V49.
set power_drop_limit 0.6
# The slow corner's supply, against which the drops are given.
set power_supply_voltage 0.63
set power_strap_layer M5
set power_buffer_pattern {^BUFx(1[2-9]|2[0-9])f?_ASAP7_75t_[LRS]+$}
# Logic cells within this many um of a buffer's new spot may move for it.
set power_room 3.0

# --------------------------------------------------------------------------
# Grid analysis
# --------------------------------------------------------------------------
# Drop in percent at each instance, the worse of its two supplies.
proc instance_drops {file_stem} {
  set drops {}
  set voltage $::power_supply_voltage
  set_pdnsim_net_voltage -net VDD -voltage $voltage
  set_pdnsim_net_voltage -net VSS -voltage 0
  foreach {net reference} {VDD 1 VSS 0} {
    set file_name ${file_stem}_$net.csv
    analyze_power_grid -net $net -corner slow -voltage_file $file_name
    set stream [open $file_name]
    gets $stream
    while {[gets $stream line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6} {
        utl::error FLW 113 "eco_power: unparsed line of $file_name: $line"
      }
      lassign $fields name terminal layer x y value
      set drop [expr {100.0 * ($reference ? $voltage - $value : $value) / $voltage}]
      if {![dict exists $drops $name] || [dict get $drops $name] < $drop} {
        dict set drops $name $drop
      }
    }
    close $stream
  }
  return $drops
}

# The worst drop, of every instance or of the strong clock buffers.
proc worst_drop {drops {pattern ""}} {
  set worst 0.0
  set where ""
  dict for {name drop} $drops {
    if {$pattern ne ""} {
      set inst [[block] findInst $name]
      if {$inst eq "NULL" || ![regexp $pattern [[$inst getMaster] getName]]} {
        continue
      }
    }
    if {$drop > $worst} {
      set worst $drop
      set where $name
    }
  }
  return [list $worst $where]
}

# --------------------------------------------------------------------------
# Straps
# --------------------------------------------------------------------------
# Vertical shapes of each supply on the strap layer, as {centre y1 y2} in
# DBU, outside the macros' halos.
proc supply_straps {net_name layer_name} {
  set halo [dbu $::macro_halo]
  set blocked {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}] \
        [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set straps {}
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name || [$box getDY] <= [$box getDX]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set free 1
      foreach area $blocked {
        lassign $area x1 x2 y1 y2
        if {$x > $x1 && $x < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend straps [list $x [$box yMin] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 110 "eco_power: no $layer_name straps of $net_name"
  }
  return $straps
}

# Centres of the straps that cover the rows from y1 to y2.
proc straps_over {straps y1 y2} {
  set found {}
  foreach strap $straps {
    lassign $strap x strap_y1 strap_y2
    if {$strap_y1 <= $y1 && $strap_y2 >= $y2} {
      lappend found $x
    }
  }
  return $found
}

proc nearest {values x} {
  set best ""
  foreach value $values {
    if {$best eq "" || abs($value - $x) < abs($best - $x)} {
      set best $value
    }
  }
  return $best
}

# Centre of the strap pair nearest a cell: its VDD strap and the VSS strap
# beside that.
proc strap_pair {inst} {
  global vdd_straps vss_straps
  set box [$inst getBBox]
  set vdd [straps_over $vdd_straps [$box yMin] [$box yMax]]
  set vss [straps_over $vss_straps [$box yMin] [$box yMax]]
  if {[llength $vdd] == 0 || [llength $vss] == 0} {
    return ""
  }
  set pair_vdd [nearest $vdd [expr {([$box xMin] + [$box xMax]) / 2}]]
  return [expr {($pair_vdd + [nearest $vss $pair_vdd]) / 2}]
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# --------------------------------------------------------------------------
# Buffers over the limit
# --------------------------------------------------------------------------
remove_fillers
estimate_parasitics -placement
read_sdc $::env(SDC)
set drops [instance_drops ${stage}_before]
lassign [worst_drop $drops] worst where
lassign [worst_drop $drops $power_buffer_pattern] buffer_worst buffer_where
puts [format "eco_power: before, worst drop %.2f%% at %s, of the strong buffers %.2f%% at %s" \
  $worst $where $buffer_worst $buffer_where]

set vdd_straps [supply_straps VDD $power_strap_layer]
set vss_straps [supply_straps VSS $power_strap_layer]

set snapshot [eco_snapshot]
eco_route_start

set moved {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![regexp $power_buffer_pattern [[$inst getMaster] getName]] || ![dict exists $drops $name]
      || [dict get $drops $name] <= $power_drop_limit} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set pair [strap_pair $inst]
  if {$pair eq ""} {
    utl::error FLW 111 "eco_power: no straps over $name"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$pair - [[$inst getBBox] getDX] / 2}] $y
  lappend moved [list $inst [dict get $drops $name] $x $pair]
}
puts "eco_power: [llength $moved] clock buffers over $power_drop_limit% of drop"

if {[llength $moved] == 0} {
  unset ::eco_route_open
  file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
  file copy -force [file rootname $::env(INPUT_DB)].drc.rpt $stage.drc.rpt
  file mtime $::env(OUTPUT_DB) [clock seconds]
  exit
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Logic cells near each new spot make room: cells of the clock tree, taps
# and fixed cells stay.
set room [dbu $power_room]
set movable {}
foreach entry $moved {
  dict set movable [[lindex $entry 0] getName] [lindex $entry 0]
}
foreach entry $moved {
  set box [[lindex $entry 0] getBBox]
  set x1 [expr {[$box xMin] - $room}]
  set x2 [expr {[$box xMax] + $room}]
  set y1 [expr {[$box yMin] - $room}]
  set y2 [expr {[$box yMax] + $room}]
  foreach inst [[block] getInsts] {
    set other [$inst getBBox]
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] || [on_clock_net $inst]
        || [$other xMax] <= $x1 || [$other xMin] >= $x2 || [$other yMax] <= $y1 || [$other yMin] >= $y2} {
      continue
    }
    dict set movable [$inst getName] $inst
  }
}
puts "eco_power: [dict size $movable] cells legalized"
eco_legalize [dict values $movable]

foreach entry $moved {
  lassign $entry inst before old_x pair
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  puts [format "eco_power: %-56s %.2f%% at x %.3f, now at (%.3f, %.3f), %.2f um from the pair at %.3f" \
    [$inst getName] $before [microns $old_x] [microns $x] [microns $y] \
    [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pair)}]] [microns $pair]]
}

# The same analysis on the moved cells, with the placement estimate.
estimate_parasitics -placement
set drops [instance_drops ${stage}_after]
lassign [worst_drop $drops] worst where
lassign [worst_drop $drops $power_buffer_pattern] buffer_worst buffer_where
puts [format "eco_power: after, worst drop %.2f%% at %s, of the strong buffers %.2f%% at %s" \
  $worst $where $buffer_worst $buffer_where]
if {$buffer_worst > $power_drop_limit} {
  utl::warn FLW 112 [format "eco_power: %.2f%% of drop at %s after the moves" $buffer_worst $buffer_where]
}

write_figures $stage.figures eco
eco_route [eco_touched_nets $snapshot]
