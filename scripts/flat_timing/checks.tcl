# ==========================================================================
# checks.tcl : verdicts, clock sinks and parasitic annotation
# ==========================================================================
# Sourced by flat_timing.tcl (sta) and layout_targets.tcl (openroad), after
# flow/pnr/procs.tcl.

set failures 0
set problems {}
set summary {}

# --------------------------------------------------------------------------
# Verdicts
# --------------------------------------------------------------------------
# A miss fails the check. A problem means that something could not be
# read or measured, so the script cannot give a verdict.
proc verdict {name misses detail} {
  set line [format "%-4s  %-20s %s" [expr {[llength $misses] ? "FAIL" : "PASS"}] $name $detail]
  lappend ::summary $line
  puts $line
  foreach miss [lrange $misses 0 9] {
    lappend ::summary "        $miss"
    puts "        $miss"
  }
  if {[llength $misses]} {
    incr ::failures
  }
}

proc problem {text} {
  lappend ::problems $text
  puts "ERROR: $text"
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A limit from the environment may tighten the specification's, never
# relax it. Slack limits are lower bounds, the rest upper bounds.
proc limit {name value} {
  set given [setting LIMIT_[string toupper $name] $value]
  if {[string match *slack* $name]} {
    return [expr {max($value, $given)}]
  }
  return [expr {min($value, $given)}]
}

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# Drivers listed by report_parasitic_annotation -report_unannotated whose
# net has a load. A net without load gets no parasitics from the extractor.
proc loaded_unannotated {report} {
  set missing {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} {
      continue
    }
    if {[catch {sta::get_port_pin_error pin $name} pin]} {
      lappend missing $name
      continue
    }
    set connected [$pin connected_pin_iterator]
    set loads 0
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads > 0} {
      lappend missing $name
    }
  }
  return $missing
}

# --------------------------------------------------------------------------
# Clock sinks
# --------------------------------------------------------------------------

# Register clock pins, and every clock pin of the named macro masters.
# all_registers leaves out a macro clock that launches nothing, such as
# the write clock of a register file.
proc clock_sink_pins {macro_masters} {
  set pins [sta::all_registers -clock_pins]
  set seen {}
  foreach pin $pins {
    dict set seen [get_full_name $pin] 1
  }
  foreach master $macro_masters {
    set clock_ports {}
    foreach port [get_lib_pins -quiet */$master/*] {
      if {[get_property $port is_clock]} {
        lappend clock_ports [get_name $port]
      }
    }
    foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
      foreach port [lsort -unique $clock_ports] {
        set name [get_full_name $cell]/$port
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend pins [get_pins $name]
        }
      }
    }
  }
  return $pins
}

# Latency in ps halfway between the early and late rising arrival, which
# cancels the symmetric OCV derates of the SDC. Empty where no clock
# arrives.
proc clock_latency_ps {name corner} {
  set late  [clock_arrival_ps $name $corner max]
  set early [clock_arrival_ps $name $corner min]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# {count min max mean} of a list of values
proc spread {values} {
  if {[llength $values] == 0} {
    return {0 0 0 0}
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values]]
}
