# ==========================================================================
# clock_slew.tcl : clock gates over the clock slew limit
# ==========================================================================
# Run with CORNER typical, INPUT_DB a routed database, SPEF its extraction
# and OUTPUT_LIST the list to write: one line per clock gate whose output
# reaches a clock pin over the limit below, with that slew.

source [file join [file dirname [info script]] open.tcl]

# Sign-off allows 60 ps of clock slew at TT. The gate's registers are
# split 5 ps short of that, since their nets are routed again.
set clock_gate_slew_limit 55.0

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set stream [open $::env(OUTPUT_LIST) w]
set gates 0
foreach inst [[block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set slew [get_property [get_pins [$iterm getName]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $clock_gate_slew_limit} {
    puts $stream [format "%s %.1f" [$inst getName] $worst]
  }
}
close $stream
puts "clock_slew: $gates clock gates read at the $::env(CORNER) corner"
