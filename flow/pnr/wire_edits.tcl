# ==========================================================================
# wire_edits.tcl : edits of a routed level read from its extraction
# ==========================================================================
# Sourced by the wire stage (eco_wire.tcl), and by the ECO stage (eco.tcl)
# of a level that asks for the edits ahead of its repair, once the routed
# level is extracted and the global router's window is open
# (eco_route.tcl). The clones come before any parasitics are set, the
# buffers after the extraction is read (wire_kept_spef). Each edit proc
# returns the number of its edits; the caller legalizes the new cells and
# routes the touched nets.

# --------------------------------------------------------------------------
# Clock gates over the clock slew limit
# --------------------------------------------------------------------------
# A clock gate drives its registers directly. The 22 key registers of an
# ingress queue entry spread over up to 21 by 26 um, and their far clock
# pins read up to 79.2 ps of slew at TT against sign-off's 60 (run V46).
# The gates over the limit of clock_slew.tcl, read at TT in a session of
# its own, each give the half of their registers away from them to a
# clone beside that half.
#
# With enable_buffer set, the clone's enable pin gets a buffer of that cell
# beside the gate, so that the enable net keeps its routed length and load.
# Shared with the clone up to 20 um away, two such nets read over the slew
# limit once routed (run E33's second wire pass buffered them), while the
# placement estimate of the stage that made the clones met it. In run E34
# the buffers did not keep two enable nets of port 1's key gates under the
# limit: routed again with their buffers, they read 354.2 and 320.5 ps at
# SS against 320, and the wire stage after the Vt stage buffered them.

proc group_centre {group} {
  set x 0
  set y 0
  foreach member $group {
    incr x [lindex $member 1]
    incr y [lindex $member 2]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# A name that no instance or net of the block has yet: base, or base with
# the first free number appended.
proc wire_free_name {base} {
  set name $base
  set count 1
  while {[[block] findInst $name] ne "NULL" || [[block] findNet $name] ne "NULL"} {
    incr count
    set name $base$count
  }
  return $name
}

proc wire_gate_clones {stage {enable_buffer ""}} {
  set ::env(SPEF) $stage.spef
  set ::env(OUTPUT_LIST) ${stage}_clock_gates.txt
  set ::env(CORNER) typical
  exec [auto_execok openroad] -threads [thread_count] -no_init -exit -log ${stage}_clock_slew.log \
    $::flow_dir/pnr/clock_slew.tcl >@ stdout 2>@ stderr
  unset ::env(SPEF) ::env(OUTPUT_LIST) ::env(CORNER)

  set stream [open ${stage}_clock_gates.txt]
  set gate_lines [split [string trim [read $stream]] "\n"]
  close $stream
  set gate_clones 0
  foreach line $gate_lines {
    # The names keep their escaped brackets, so the line is not read as a list.
    if {![regexp {^(\S+)\s+(\S+)$} $line -> gate_name slew]} {
      continue
    }
    set gate [[block] findInst $gate_name]
    if {$gate eq "NULL"} {
      utl::error FLW 98 "wire_edits: no clock gate $gate_name"
    }
    set output [[$gate findITerm GCLK] getNet]
    set members [clock_gate_members $gate]
    lassign [split_even $members 2] near far
    lassign [$gate getLocation] gate_x gate_y
    lassign [group_centre $near] near_x near_y
    lassign [group_centre $far] far_x far_y
    if {abs($near_x - $gate_x) + abs($near_y - $gate_y) > abs($far_x - $gate_x) + abs($far_y - $gate_y)} {
      lassign [list $far $near $far_x $far_y $near_x $near_y] near far near_x near_y far_x far_y
    }
    set clone_name [wire_free_name ${gate_name}_split]
    set clone [clock_gate_clone $gate [$gate getMaster] $clone_name [wire_free_name [$output getName]_split] $far]
    $clone setLocation $far_x $far_y
    $clone setPlacementStatus PLACED
    incr gate_clones
    puts [format "wire_edits: clock gate %s (%s ps at TT) gives %d of %d registers to a clone at (%.1f, %.1f)" \
      $gate_name $slew [llength $far] [llength $members] [microns $far_x] [microns $far_y]]
    if {$enable_buffer ne ""} {
      set buffer_name [wire_free_name ${clone_name}_enable]
      insert_buffer -buffer_cell $enable_buffer -load_pins [get_pins [[$clone findITerm ENA] getName]] \
        -location [list [microns $gate_x] [microns $gate_y]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
    }
  }
  if {$gate_clones > 0} {
    global_connect
  }
  return $gate_clones
}

# --------------------------------------------------------------------------
# Parasitics after the clones
# --------------------------------------------------------------------------
# The clones are made before any parasitics are set, since a resizer command
# after such edits stops on EST-0104 (as after removed fill). The routed
# extraction is then read without the nets that the edits touched, which
# keep the session's placement estimate: read whole, it gives a gate's net
# the wires and pins that went to the clone (STA-1651). Returns the SPEF to
# read for every corner.
proc wire_kept_spef {stage snapshot} {
  set touched [eco_touched_nets $snapshot]
  if {[llength $touched] == 0} {
    return $stage.spef
  }
  set stream [open ${stage}_edited.nets w]
  puts $stream [join $touched "\n"]
  close $stream
  exec [auto_execok python3] $::flow_dir/pnr/spef_without.py $stage.spef ${stage}_edited.nets \
    ${stage}_kept.spef >@ stdout 2>@ stderr
  return ${stage}_kept.spef
}

# --------------------------------------------------------------------------
# Nets over a limit
# --------------------------------------------------------------------------
# Pins over the slew or the capacitance limit at any loaded corner, by
# net. The violator list of report_check_types left out a pin that its
# list of the worst pins gives as violated (run V31's AOI21x1 at 23.15 fF
# against 23.04 at FF), so the worst pins are read as well.
set worst_pins 200

proc limit_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators
  array set keys {}
  set scenes [sta::parse_scenes_or_all keys]
  sta::report_slew_checks NULL $::worst_pins 0 0 $scenes max
  sta::report_capacitance_checks NULL $::worst_pins 0 0 $scenes max
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      utl::error FLW 92 "wire_edits: violator $pin_name is neither a pin nor a port"
    }
    if {[wire_is_port $pin]} {
      set net [get_nets -quiet [[[sta::sta_to_db_port $pin] getNet] getName]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      utl::error FLW 93 "wire_edits: violator $pin_name has no net"
    }
    set net_name [get_full_name $net]
    if {![dict exists $nets $net_name] || [get_full_name $pin] ni [lmap known [dict get $nets $net_name] {get_full_name $known}]} {
      dict lappend nets $net_name $pin
    }
  }
  return $nets
}

# A port of the level, rather than an instance's pin
proc wire_is_port {object} {
  set name [get_full_name $object]
  return [expr {[get_pins -quiet $name] eq "" && [get_ports -quiet $name] ne ""}]
}

proc pin_xy {pin} {
  if {![wire_is_port $pin]} {
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  } else {
    set port [sta::sta_to_db_port $pin]
    foreach bpin [$port getBPins] {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  utl::error FLW 94 "wire_edits: no location for [get_full_name $pin]"
}

# Each net over a limit gets a buffer of wire_buffer halfway from its driver
# to the loads over the limit, which the buffer then drives. The buffers are
# named prefix_N.
proc wire_limit_buffers {wire_buffer prefix} {
  set violators [limit_violators]
  puts "wire_edits: [dict size $violators] nets over the slew or capacitance limit"
  set index 0
  dict for {net_name pins} $violators {
    set net [get_nets $net_name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $drivers] != 1} {
      utl::error FLW 95 "wire_edits: net $net_name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    # The loads over the limit move to the buffer. A miss at the driver
    # itself (capacitance, or slew at its output) moves the far loads, those
    # beyond half the distance to the farthest one.
    lassign [pin_xy $driver] driver_x driver_y
    set loads {}
    if {[get_full_name $driver] in [lmap pin $pins {get_full_name $pin}]} {
      set distances {}
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lassign [pin_xy $load] x y
        lappend distances [list $load [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
      set farthest [tcl::mathfunc::max 0 {*}[lmap entry $distances {lindex $entry 1}]]
      foreach entry $distances {
        if {[lindex $entry 1] > $farthest / 2} {
          lappend loads [lindex $entry 0]
        }
      }
    } else {
      set loads $pins
    }
    if {[llength $loads] == 0} {
      utl::error FLW 96 "wire_edits: net $net_name has no load pins to move"
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [pin_xy $load] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
    incr index
    set buffer_name [wire_free_name ${prefix}_$index]
    insert_buffer -buffer_cell $wire_buffer -load_pins $loads -location [list [microns $x] [microns $y]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "wire_edits: %s (%s) gives %d loads to %s at (%.1f, %.1f)" \
      $net_name [get_full_name $driver] [llength $loads] $buffer_name [microns $x] [microns $y]]
  }
  return $index
}
