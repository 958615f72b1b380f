# ==========================================================================
# eco_vt.tcl : Vt swaps on a routed level's extraction
# ==========================================================================
# Cells on failing paths move to a faster Vt flavour of the same cell.
# Flavours share the footprint and pins, so the routing stays as it is and
# the stage needs no route. Every level runs it after its ECO stage, and a
# revision between its routed rounds.

source [file join [file dirname [info script]] open.tcl]
source $flow_dir/pnr/checks.tcl

set stage [file rootname $::env(OUTPUT_DB)]
set_routing_layers -signal $min_routing_layer-$top_routing_layer \
  -clock $min_routing_layer-$top_routing_layer
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stage.spef
foreach corner $corners {
  read_spef -corner $corner $stage.spef
}
# The port budgets count from the register nearest the mean latency, which
# is chosen when the SDC is read: read it again on the extracted parasitics,
# as final.tcl and the sign-off do.
read_sdc $::env(SDC)

proc worst_ps {side corner} {
  return [slack_ps [sta::worst_slack_scene $corner $side]]
}
set setup_before [worst_ps max slow]
set hold_before  [worst_ps min fast]
puts [format "eco: before, setup %s ps at slow, hold %s ps at fast" $setup_before $hold_before]

set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The router's callbacks need its grid while cells are swapped.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
# Only master swaps reach the routed copy below, so pin swaps, which the
# resizer otherwise prefers on a short miss, are turned off.
repair_timing -setup -sequence vt_swap -skip_pin_swap -verbose

# The resizer's Vt move also picks other drive strengths, which the routed
# copy below leaves out, so the session's closing figure was not the
# database's (run X74: +0.3 ps in the session, -34.6 ps read from its
# database). With ECO_VT_KEEP_SIZES those cells get their own master back
# and are held, and the move runs again, three times at most. The last
# round only takes them back.
if {[info exists ::env(ECO_VT_KEEP_SIZES)]} {
  for {set round 1} {$round <= 4} {incr round} {
    set restored 0
    foreach inst [[block] getInsts] {
      set master_name [dict get $masters [$inst getName]]
      set now [[$inst getMaster] getName]
      if {[regsub {_ASAP7_75t_[A-Z]+$} $now {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}]} {
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        $inst setDoNotTouch 1
        incr restored
      }
    }
    if {$restored == 0} {
      break
    }
    puts "eco: $restored swaps to another drive strength taken back (round $round)"
    if {$round < 4} {
      repair_timing -setup -sequence vt_swap -skip_pin_swap -verbose
    }
  }
}

# Drivers of nets over the slew limit move to the faster flavour too.
proc slew_violator_drivers {} {
  set drivers {}
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}
set slew_swaps 0
foreach name [slew_violator_drivers] {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    continue
  }
  set master_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster]} {
    set faster_master [[ord::get_db] findMaster $faster]
    if {$faster_master ne "NULL"} {
      $inst swapMaster $faster_master
      incr slew_swaps
    }
  }
}
puts "eco: $slew_swaps drivers of nets over the slew limit swapped"

# The swaps are written onto a copy of the routed database read apart
# from the session: swapped through the resizer, the cells' nets lost their
# wires (run E2, 52 nets open), while a master swap in a database of its
# own leaves the routing as it is.
set swaps {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 50 "the repair added $name, which has no route"
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set swaps $name [[$inst getMaster] getName]
  }
}
puts [format "eco: %d cells swapped; after, setup %s ps at slow, hold %s ps at fast" \
  [dict size $swaps] [worst_ps max slow] [worst_ps min fast]]
write_figures $stage.figures eco

set routed [odb::dbDatabase_create]
odb::read_db $routed $::env(INPUT_DB)
set routed_block [[$routed getChip] getBlock]
set wires_before 0
foreach net [$routed_block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires_before
  }
}
# Only swaps within one cell, between flavours, keep the footprint: the
# resizer's Vt move also picks other drive strengths (BUFx2 to BUFx3 shorted
# on M1 in run E3), which are left out.
set stream [open $stage.swaps w]
set skipped 0
dict for {name master_name} $swaps {
  set inst [$routed_block findInst $name]
  set master [$routed findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 51 "cannot swap $name to $master_name in the routed database"
  }
  set old_name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $old_name {} ] ne [regsub {_ASAP7_75t_[A-Z]+$} $master_name {}]} {
    puts $stream "$name $old_name $master_name skipped"
    incr skipped
    continue
  }
  puts $stream "$name $old_name $master_name"
  if {![$inst swapMaster $master]} {
    utl::error FLW 52 "swap of $name to $master_name refused"
  }
}
close $stream
set wires_after 0
foreach net [$routed_block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wires_after
  }
}
if {$wires_after != $wires_before} {
  utl::error FLW 53 "routed nets went from $wires_before to $wires_after"
}
puts "eco: $wires_after routed nets kept, $skipped swaps to another drive strength left out"
odb::write_db $routed $::env(OUTPUT_DB)
