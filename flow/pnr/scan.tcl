# ==========================================================================
# scan.tcl : scan flop replacement and chain stitching
# ==========================================================================
# SDFHx*/SDFLx* are the scan twins of DFFHQNx*/DFFLQNx*: both give QN = !D
# in functional mode. In shift mode QN = !SI, so every stage of a chain
# inverts, and the chain list written by scan_stitch records the order from
# which a shift test works out the expected pattern.

proc scan_replace {scan_enable_port} {
  set db    [ord::get_db]
  set se_net [[[block] findBTerm $scan_enable_port] getNet]
  set count 0
  foreach inst [[block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(ICG|DHL|DLL)} $master_name]} {
      continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
      utl::error FLW 20 "flop [$inst getName] ($master_name) has no scan twin"
    }
    set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create [block] $scan_master $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $term] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $se_net
    incr count
  }
  utl::info FLW 21 "replaced $count flops by scan flops"
}

# --------------------------------------------------------------------------
# Clock of a flop, traced back through buffers and clock gates to a port
# --------------------------------------------------------------------------
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# --------------------------------------------------------------------------
# Chain order inside one region
# --------------------------------------------------------------------------
# The chain runs north through the west half of its strip and back south
# through the east half, so that both of its ports sit on the south edge.
# Inside each half it snakes across bands of band_height.
proc snake_order {flops direction band_height} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set band [expr {int([microns $y] / $band_height)}]
    if {$direction eq "north"} {
      set major $band
    } else {
      set major [expr {-$band}]
    }
    set minor [expr {($band % 2 == 0) ? $x : -$x}]
    lappend keyed [list $major $minor $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc flop_x {flop} {
  return [lindex [$flop getLocation] 0]
}

# --------------------------------------------------------------------------
# Stitch chains by location
# --------------------------------------------------------------------------
# chains: chain index and clock port pairs. Each chain connects
# scan_in[index] to the SI of its first flop and the QN of its last flop to
# scan_out[index], which replaces the tie that the RTL leaves there. No chain
# ends on the first stage of a synchronizer (sync_first_stage patterns).
proc scan_stitch {chains sync_first_stage chain_file} {
  set by_clock {}
  foreach inst [[block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      utl::error FLW 30 "scan flop [$inst getName] has no clock port"
    }
    dict lappend by_clock $clock $inst
  }

  set chains_of_clock {}
  foreach {index clock} $chains {
    dict lappend chains_of_clock $clock $index
  }
  dict for {clock flops} $by_clock {
    if {![dict exists $chains_of_clock $clock]} {
      utl::error FLW 31 "[llength $flops] scan flops on $clock, which has no chain"
    }
  }

  set stream [open $chain_file w]
  puts $stream "# chain clock length first last (every stage inverts)"
  dict for {clock indices} $chains_of_clock {
    if {![dict exists $by_clock $clock]} {
      utl::error FLW 32 "chains $indices on $clock have no flops"
    }
    set flops [lsort -command {apply {{a b} {expr {[flop_x $a] - [flop_x $b]}}}} [dict get $by_clock $clock]]
    set count [llength $flops]
    set chain_count [llength $indices]
    set position 0
    foreach index $indices {
      set first [expr {$position * $count / $chain_count}]
      set last  [expr {($position + 1) * $count / $chain_count - 1}]
      set strip [lrange $flops $first $last]
      set middle [expr {[llength $strip] / 2}]
      set order [concat \
        [snake_order [lrange $strip 0 [expr {$middle - 1}]] north 3.0] \
        [snake_order [lrange $strip $middle end] south 3.0]]
      set order [move_sync_from_end $order $sync_first_stage]
      connect_chain $index $order
      puts $stream [format "%-3d %-10s %6d %s %s" $index $clock [llength $order] \
        [[lindex $order 0] getName] [[lindex $order end] getName]]
      foreach flop $order {
        puts $stream "  [$flop getName]"
      }
      incr position
    }
  }
  close $stream
}

proc is_sync_first_stage {flop patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

proc move_sync_from_end {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![is_sync_first_stage [lindex $order $index] $patterns]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 33 "chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

proc connect_chain {index order} {
  set scan_in  [[block] findBTerm "scan_in\[$index\]"]
  set scan_out [[block] findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 34 "scan_in\[$index\] or scan_out\[$index\] is not a port"
  }

  set previous [$scan_in getNet]
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 35 "[$flop getName] is already in a chain"
    }
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$flop getName]_scan_q"]
      [$flop findITerm QN] connect $previous
    }
  }

  # replace the tie on the scan output
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if {$tie_net ne "NULL"} {
    remove_dead_net $tie_net
  }
  $scan_out connect $previous
}

# Removes a net that no longer has a load, with the tie or buffer driving it.
proc remove_dead_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_net $input
    }
  }
  odb::dbNet_destroy $net
}
