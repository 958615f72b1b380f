# ==========================================================================
# checks.tcl : stage checks that stop the flow
# ==========================================================================

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Every endpoint needs a constraint and every register a clock. SDC warnings
# (objects that match nothing) already stop open.tcl.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
  set report [utl::redirectStringEnd]
  set problems [regexp -all -inline -line {^Warning:.*$} $report]
  if {[llength $problems] > 0} {
    puts $report
    utl::error FLW 50 "constraints incomplete: [join $problems {; }]"
  }
  utl::info FLW 51 "every endpoint is constrained and every register clocked"
}

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Placed and fixed, inside the core, on the manufacturing grid, in a legal
# orientation and clear of each other.
proc check_macros {} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [[block] getCoreArea]
  set macros {}
  set errors {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    lappend macros $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend errors "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend errors "$name origin ($x $y) is off the manufacturing grid"
    }
    set symmetry [list R0 MX MY R180 [expr {[[$inst getMaster] getSymmetryR90] ? "R90" : ""}]]
    if {[$inst getOrient] ni $symmetry} {
      lappend errors "$name orientation [$inst getOrient] is not allowed by its master"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    utl::error FLW 52 "illegal macros: [join $errors {; }]"
  }
  utl::info FLW 53 "[llength $macros] macros legal"
}

# --------------------------------------------------------------------------
# Supplies
# --------------------------------------------------------------------------
# Every supply pin of every instance sits on a supply net, and each supply
# net passes the grid connectivity check. Before legalization the cells are
# off their rows, so the grid is then checked with the macros alone.
proc check_supplies {{legal 1}} {
  set errors {}
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $errors] > 0} {
    utl::error FLW 54 "[llength $errors] unconnected supply pins, first: [lrange $errors 0 4]"
  }
  set options {}
  if {!$legal} {
    set options -floorplanning
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$options} message]} {
      utl::error FLW 55 "$net grid check failed: $message"
    }
  }
  utl::info FLW 56 "every supply pin connected, grid complete"
}
