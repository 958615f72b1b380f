# ==========================================================================
# ir_estimate.tcl : static drop of a partition layout before sign-off
# ==========================================================================
# LEVEL=fbwc_ingress INPUT_DB=build/fbwc_ingress/5_1_global.odb NET=VDD \
#   POWER_DIR=build/ir_powers OUT=build/ir/VDD [PDN_SCRIPT=flow/fbwc_ingress/pdn.tcl] \
#   openroad -threads 2 -no_init -exit scripts/ir_estimate.tcl
# POWER_DIR is written by scripts/ir_powers.py from a sign-off run's
# instance powers. The supply pins on the level's top layer are the sources.

set project_root [file dirname [file dirname [file normalize [info script]]]]
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# --------------------------------------------------------------------------
# Resistances
# --------------------------------------------------------------------------
# The platform's per-micron figures (setRC.tcl) at each layer's minimum
# width, and its via figures, since the technology LEF has none. The
# platform gives no figure for M8 and M9 (the top's mesh), so they take
# M7's.
foreach {layer kohm_per_um} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02
                             M5 1.93005E-02 M6 1.18619E-02 M7 1.25311E-02
                             M8 1.25311E-02 M9 1.25311E-02} {
  set tech_layer [$tech findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  $tech_layer setResistance [expr {$kohm_per_um * 1000.0 * $width}]
}
foreach {via kohm} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03
                   V7 8.20E-03 V8 6.30E-03} {
  [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
}

# --------------------------------------------------------------------------
# Grid built again (grid trials)
# --------------------------------------------------------------------------
if {[info exists ::env(PDN_SCRIPT)] && $::env(PDN_SCRIPT) ne ""} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  source $project_root/flow/common/setup.tcl
  source $project_root/flow/pnr/procs.tcl
  source $project_root/flow/$::env(LEVEL)/setup.tcl
  source $project_root/$::env(PDN_SCRIPT)
}

# --------------------------------------------------------------------------
# Instance powers
# --------------------------------------------------------------------------
proc read_pairs {file_name} {
  set pairs [dict create]
  set stream [open $file_name]
  while {[gets $stream line] >= 0} {
    dict set pairs {*}$line
  }
  close $stream
  return $pairs
}
set powers        [read_pairs $::env(POWER_DIR)/instances.txt]
set data_means    [read_pairs $::env(POWER_DIR)/data_masters.txt]
set clock_means   [read_pairs $::env(POWER_DIR)/clock_masters.txt]

# A name that repair gave (place*, hold*) may stand for another master in a
# new layout, so a power is taken over only where the master agrees. Other
# cells take their master's mean.
set taken 0
set guessed 0
foreach inst [$block getInsts] {
  set name   [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set watts ""
  if {[dict exists $powers $name] && [lindex [dict get $powers $name] 0] eq $master} {
    set watts [lindex [dict get $powers $name] 1]
    incr taken
  } elseif {[regexp {^(clk|clock_|macro_clock|delaybuf)} $name] && [dict exists $clock_means $master]} {
    set watts [dict get $clock_means $master]
    incr guessed
  } elseif {[dict exists $data_means $master]} {
    set watts [dict get $data_means $master]
    incr guessed
  }
  if {$watts ne ""} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
}
puts "instance powers: $taken taken over, $guessed from master means"

# --------------------------------------------------------------------------
# Drop
# --------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv
