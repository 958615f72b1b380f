# ==========================================================================
# check_floorplan.tcl : placed database against floorplan and scan targets
# ==========================================================================
# LEVEL=fbwc_slice INPUT_DB=build/fbwc_slice/3_place.odb \
#   openroad -no_init -exit scripts/check_floorplan.tcl
# Exits with 1 on any miss, and with 2 when it cannot run.

set repository [file dirname [file dirname [file normalize [info script]]]]
set level $::env(LEVEL)
set macro_masters {}
set block_lefs {}
set block_libraries {}
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
source $repository/flow/pnr/procs.tcl
source $repository/flow/$level/setup.tcl
if {[catch {
  read_level_lefs $platform_lef {R L SL} $macro_masters $block_lefs
  read_db $::env(INPUT_DB)
} message]} {
  puts "ERROR: cannot read $::env(INPUT_DB): $message"
  exit 2
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc um {dbu} {
  return [expr {double($dbu) / $::units}]
}

proc verdict {name errors {detail ""}} {
  if {[llength $errors] == 0} {
    puts [format "PASS  %-14s %s" $name $detail]
    return
  }
  incr ::failures
  puts [format "FAIL  %-14s %d problems" $name [llength $errors]]
  foreach error [lrange $errors 0 9] {
    puts "        $error"
  }
}

proc is_tap {master} {
  return [string match TAPCELL* [$master getName]]
}

# --------------------------------------------------------------------------
# Utilization
# --------------------------------------------------------------------------
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isCore]} {
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $used / $core_area}]
if {[info exists target_utilization]} {
  set target [expr {100.0 * $target_utilization}]
  set errors {}
  if {abs($utilization - $target) > 1.0} {
    lappend errors [format "utilization %.2f%% against %.0f%% (within 1 point)" $utilization $target]
  }
  verdict utilization $errors [format "%.2f%% (target %.0f%%)" $utilization $target]
}

# --------------------------------------------------------------------------
# Macros: orientation and keep-outs
# --------------------------------------------------------------------------
# No row and no cell within the halo, and a soft blockage on the pin side.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set halo [expr {round($macro_halo * $units)}]

set errors {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_orientations $master]} {
    lappend errors "[$inst getName]: no orientation rule for $master"
  } elseif {[$inst getOrient] ne [dict get $macro_orientations $master]} {
    lappend errors "[$inst getName]: [$inst getOrient], expected [dict get $macro_orientations $master]"
  }
}
verdict orientation $errors "[llength $macros] macros"

set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set errors {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend errors "row [$row getName] enters the keep-out of $name"
    }
  }
}
# Cells are held to the keep-outs once legalized. A database from global
# placement, with cells still off their rows, is judged by its rows alone.
set row_y {}
foreach row [$block getRows] {
  dict set row_y [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && ![dict exists $row_y [lindex [$inst getLocation] 1]]} {
    set legal 0
    break
  }
}
foreach inst [expr {$legal ? [$block getInsts] : {}}] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      lappend errors "[$inst getName] inside the keep-out of $name"
    }
  }
}
foreach inst [expr {$pin_channel > 0 ? $macros : {}}] {
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set edge_x [expr {[$box xMin] - $halo}]
  } else {
    set edge_x [expr {[$box xMax] + $halo}]
  }
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && ([$area xMax] == $edge_x || [$area xMin] == $edge_x) \
        && [$area getDX] >= round(($pin_channel - 0.01) * $units) \
        && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  if {!$found} {
    lappend errors "[$inst getName]: no soft blockage on its pin channel"
  }
}
verdict keepouts $errors [format "halo %.2f um, pin channel %.2f um%s" $macro_halo $pin_channel \
  [expr {$legal ? "" : ", rows only (not legalized)"}]]

# --------------------------------------------------------------------------
# Channels between hardened partitions
# --------------------------------------------------------------------------
# Facing edges of neighbouring partitions (overlapping in the other axis)
# stand at most max_channel apart.
if {[info exists max_channel]} {
  set errors {}
  set widths {}
  foreach a $macros {
    set box_a [$a getBBox]
    set nearest_x ""
    set nearest_y ""
    foreach b $macros {
      if {$a eq $b} {
        continue
      }
      set box_b [$b getBBox]
      if {[$box_b xMin] >= [$box_a xMax] && [$box_a yMin] < [$box_b yMax] && [$box_b yMin] < [$box_a yMax]} {
        set gap [expr {[$box_b xMin] - [$box_a xMax]}]
        if {$nearest_x eq "" || $gap < $nearest_x} {
          set nearest_x $gap
        }
      }
      if {[$box_b yMin] >= [$box_a yMax] && [$box_a xMin] < [$box_b xMax] && [$box_b xMin] < [$box_a xMax]} {
        set gap [expr {[$box_b yMin] - [$box_a yMax]}]
        if {$nearest_y eq "" || $gap < $nearest_y} {
          set nearest_y $gap
        }
      }
    }
    foreach gap [list $nearest_x $nearest_y] {
      if {$gap ne ""} {
        lappend widths [format "%.2f" [um $gap]]
        if {[um $gap] > $max_channel} {
          lappend errors [format "channel of %.2f um beside %s" [um $gap] [$a getName]]
        }
      }
    }
  }
  verdict channels $errors "widths [join [lsort -unique $widths] {, }] um (at most $max_channel)"
}

# --------------------------------------------------------------------------
# Pins by edge
# --------------------------------------------------------------------------
set die [$block getDieArea]
set errors {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  if {$expected eq ""} {
    lappend errors "$name has no edge rule"
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend errors "$name is not placed"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set actual [dict create \
    west  [expr {[$box xMin] == [$die xMin]}] \
    east  [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] \
    north [expr {[$box yMax] == [$die yMax]}]]
  if {![dict get $actual $expected]} {
    lappend errors "$name is not on the $expected edge"
  }
  incr checked
}
verdict pins $errors "$checked pins"

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
set top_level    [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
set supply_level [[[ord::get_db_tech] findLayer $supply_pin_layer] getRoutingLevel]
set errors {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne $supply_pin_layer} {
        lappend errors "supply pin [$bterm getName] on [$layer getName], expected $supply_pin_layer"
      } elseif {!$supply && [$layer getRoutingLevel] > $top_level} {
        lappend errors "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > max($top_level, $supply_level)} {
        lappend errors "[$net getName] strap on [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
          lappend errors "[$net getName] routed on [[$decoder getLayer] getName]"
          break
        }
      }
    }
  }
}
verdict layers $errors "signals up to $top_routing_layer, supply pins on $supply_pin_layer"

# --------------------------------------------------------------------------
# Rail reach
# --------------------------------------------------------------------------
# Every row rail must meet the strap grid (an M2 to M3 via of the supply)
# within rail_reach um along its length. A rail cut off near a partition
# edge is fed only from the channels' ends (run V28: 8.14% drop on VDD).
set rail_reach 30.0
set errors {}
set segments 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend errors "no net $net_name"
    continue
  }
  set rails {}
  set vias [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        if {[string match VIA23* [[$box getBlockVia] getName]]} {
          dict lappend vias [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach rail $rails {
    lassign $rail x1 y1 x2 y2
    incr segments
    set centre [expr {($y1 + $y2) / 2}]
    set xs {}
    if {[dict exists $vias $centre]} {
      foreach x [dict get $vias $centre] {
        if {$x >= $x1 && $x <= $x2} {
          lappend xs $x
        }
      }
    }
    set gap 0
    set previous $x1
    foreach x [lsort -integer $xs] {
      set gap [expr {max($gap, $x - $previous)}]
      set previous $x
    }
    set gap [expr {max($gap, $x2 - $previous)}]
    if {[um $gap] > $rail_reach} {
      lappend errors [format "%s rail at y %.3f (x %.2f to %.2f): %d vias, %.1f um without one" \
        $net_name [um $centre] [um $x1] [um $x2] [llength $xs] [um $gap]]
    }
  }
}
if {$segments == 0} {
  lappend errors "no M2 rails found"
}
verdict rails $errors "$segments rail segments, each within $rail_reach um of a via"

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Each chain is traced from scan_in through SI and QN, across any repair
# buffers, to scan_out. Every scan flop lies on exactly one chain, whose
# flops share its clock, and no chain ends on a synchronizer first stage.
proc buffered_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} {
        set output [[$iterm getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set unscanned 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    incr unscanned
  }
}

set errors {}
if {$unscanned > 0} {
  lappend errors "$unscanned flops are not scan flops"
}
set lengths {}
foreach {index clock} $scan_chains {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL" || [$scan_in getNet] eq "NULL"} {
    lappend errors "chain $index: scan_in or scan_out port missing"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set complete 0
  while {$length <= [dict size $scan_flops]} {
    set next ""
    foreach load [buffered_loads $net] {
      if {[string match *dbBTerm* $load] && [$load getName] eq "scan_out\[$index\]"} {
        set complete 1
      } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
        if {$next ne ""} {
          lappend errors "chain $index forks after flop $length"
        }
        set next [$load getInst]
      }
    }
    if {$complete || $next eq ""} {
      break
    }
    set name [$next getName]
    if {![dict exists $scan_flops $name]} {
      lappend errors "chain $index: SI of non-scan cell $name"
      break
    }
    if {[dict get $scan_flops $name] != 0} {
      lappend errors "chain $index: $name already on chain [dict get $scan_flops $name]"
      break
    }
    dict set scan_flops $name [expr {$index + 1}]
    if {[clock_root [$next findITerm CLK]] ne $clock} {
      lappend errors "chain $index: $name is not clocked by $clock"
    }
    set last $next
    set net [[$next findITerm QN] getNet]
    incr length
  }
  if {!$complete} {
    lappend errors "chain $index does not reach scan_out\[$index\] (stopped after $length flops)"
  }
  if {$last ne ""} {
    foreach pattern $sync_first_stage {
      if {[string match $pattern [$last getName]]} {
        lappend errors "chain $index ends on synchronizer stage [$last getName]"
      }
    }
  }
  lappend lengths $length
}
set orphans 0
dict for {name chain} $scan_flops {
  if {$chain == 0} {
    incr orphans
  }
}
if {$orphans > 0} {
  lappend errors "$orphans scan flops on no chain"
}
verdict scan $errors "[llength $lengths] chains, lengths [join $lengths {, }]"

if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures checks)"
  exit 1
}
puts "check_floorplan: $level passed"
exit 0
