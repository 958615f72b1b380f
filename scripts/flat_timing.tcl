# ==========================================================================
# flat_timing.tcl : block timing flat through the hardened partitions
# ==========================================================================
# MODE=func CORNER=slow sta -no_init -exit scripts/flat_timing.tcl
# Exits with 1 on any miss, and with 2 when an input cannot be read.

set repository [file dirname [file dirname [file normalize [info script]]]]
source $repository/flow/common/setup.tcl
source $repository/flow/pnr/procs.tcl
source $repository/scripts/flat_timing/checks.tcl

set mode      [setting MODE ""]
set corner    [setting CORNER ""]
set stage     [setting STAGE 6_final]
set no_spef   [setting NO_SPEF 0]
set out_dir   [file normalize [setting OUTPUT_DIR $repository/build/flat_timing/${mode}_$corner]]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "ERROR: MODE must be func or shift, and CORNER slow or fast"
  exit 2
}
file mkdir $out_dir

# The specification's limits, which the environment may only tighten
set limits {}
foreach {name value} {
  insertion_ps           590
  partition_insertion_ps 350
  skew_ps                100
  setup_slack_ps         0
  hold_slack_ps          0
} {
  dict set limits $name [limit $name $value]
}

# Writes the summary and leaves with 2 on a problem, 1 on a miss
proc finish {} {
  global mode corner no_spef stage out_dir summary problems failures
  set stream [open $out_dir/summary.txt w]
  puts $stream "flat timing $mode $corner ([expr {$no_spef ? "no parasitics" : "stage $stage"}])"
  foreach line $summary {
    puts $stream $line
  }
  foreach text $problems {
    puts $stream "ERROR $text"
  }
  close $stream
  if {[llength $problems]} {
    puts "flat_timing: $mode $corner cannot run ([llength $problems] problems)"
    exit 2
  }
  if {$failures > 0} {
    puts "flat_timing: $mode $corner FAILED ($failures checks)"
    exit 1
  }
  puts "flat_timing: $mode $corner passed"
  exit 0
}

# Runs a command and returns the warnings and errors that it prints
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $log]
  if {$failed} {
    lappend lines $message
  }
  return $lines
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
set level_dirs [dict create \
  fbwc_top     [setting TOP_DIR     $repository/build/fbwc_top] \
  fbwc_ingress [setting INGRESS_DIR $repository/build/fbwc_ingress] \
  fbwc_slice   [setting SLICE_DIR   $repository/build/fbwc_slice]]
set instances [dict create \
  u_ingress fbwc_ingress \
  u_slice0  fbwc_slice \
  u_slice1  fbwc_slice \
  u_slice2  fbwc_slice \
  u_slice3  fbwc_slice]
set partition_clock core_clk
set sdc $repository/constraints/fbwc_top_$mode.sdc

set inputs [list $sdc]
dict for {level folder} $level_dirs {
  lappend inputs $folder/$stage.v
  if {!$no_spef} {
    lappend inputs $folder/${stage}_$corner.spef
  }
}
foreach file_name $inputs {
  if {![file readable $file_name]} {
    problem "missing $file_name"
  }
}
if {[llength $problems]} {
  finish
}

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
# SLVT is read as well, so that a cell swapped late still links. The one
# corner is named, since the clock procedures of the flow look for it.
suppress_msg 1111 1140 1212
define_corners $corner
set vt_flavours {R L SL}
set vt_name(SL) SLVT
set macro_masters [concat {*}[lmap level $levels {set level_macros($level)}]]
set libraries [corner_libs $corner]
foreach macro $macro_masters {
  lappend libraries $lib_dir/$macro.lib
}
foreach library $libraries {
  foreach line [captured [list read_liberty $library]] {
    problem "$library: $line"
  }
}

# --------------------------------------------------------------------------
# Netlists and link
# --------------------------------------------------------------------------
# No Liberty view of a partition is read, so each partition cell resolves
# to the module in its netlist. Cells without Liberty become black boxes,
# and only physical cells may be among them.
suppress_msg 198 199
foreach level {fbwc_ingress fbwc_slice fbwc_top} {
  foreach line [captured [list read_verilog [dict get $level_dirs $level]/$stage.v]] {
    problem "$level netlist: $line"
  }
}
if {![link_design fbwc_top]} {
  problem "fbwc_top does not link"
  finish
}

dict for {instance level} $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    problem "no instance $instance"
  } elseif {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $level} {
    problem "$instance is not linked to the $level netlist"
  }
}
set physical_cells {TAPCELL* FILLER* DECAP*}
set leaf_count 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  incr leaf_count
  if {[get_property $cell liberty_cell] eq ""} {
    set master [get_property $cell ref_name]
    set physical 0
    foreach pattern $physical_cells {
      if {[string match $pattern $master]} {
        set physical 1
      }
    }
    if {!$physical} {
      dict incr unlinked $master
    }
  }
}
dict for {master count} $unlinked {
  problem "$count instances of $master have no Liberty cell"
}
if {[llength $problems]} {
  finish
}
puts "linked fbwc_top: $leaf_count leaf instances"

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The top's own SPEF first, then one copy per partition instance
if {$no_spef} {
  puts "NOTE: development run, no parasitics read"
} else {
  set spef_files [list {} [dict get $level_dirs fbwc_top]/${stage}_$corner.spef]
  dict for {instance level} $instances {
    lappend spef_files $instance [dict get $level_dirs $level]/${stage}_$corner.spef
  }
  foreach {instance file_name} $spef_files {
    set command [list read_spef $file_name]
    if {$instance ne ""} {
      set command [list read_spef -path $instance $file_name]
    }
    set lines [captured $command]
    if {[llength $lines]} {
      problem "[llength $lines] messages reading $file_name [expr {$instance eq "" ? "" : "for $instance"}]"
      foreach line [lrange $lines 0 4] {
        puts "        $line"
      }
    }
  }
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# SIGNOFF_MODE takes the sign-off form of each mode: scan_en held at 0 in
# func and timed as an input in shift. clock_tree_built lets the port
# budgets count from the propagated clock.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach line [captured [list read_sdc $sdc]] {
  problem "[file tail $sdc]: $line"
}
set_propagated_clock [all_clocks]

# The top's SDC sees no macro. Their views are typical only, so they get
# the 10% of the partition SDCs.
foreach macro $macro_masters {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# --------------------------------------------------------------------------
# Annotation
# --------------------------------------------------------------------------
if {!$no_spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set missing [loaded_unannotated [sta::redirect_string_end]]
  if {[llength $missing]} {
    problem "[llength $missing] loaded nets without parasitics, first: [lrange $missing 0 4]"
  } else {
    puts "every loaded net annotated"
  }
}

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

foreach check {setup hold} side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {abs($worst) > 1.0} {
    problem "no $check path is timed"
    continue
  }
  set worst [expr {$worst * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set count [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
  set from [get_full_name [get_property $path startpoint]]
  set to   [get_full_name [get_property $path endpoint]]
  set misses {}
  if {$worst < [dict get $limits ${check}_slack_ps]} {
    lappend misses [format "%d endpoints below %d ps, total %.1f ps" $count [dict get $limits ${check}_slack_ps] $total]
  }
  verdict $check $misses [format "worst %.1f ps, from %s to %s" $worst $from $to]
}

# --------------------------------------------------------------------------
# Clock insertion and skew
# --------------------------------------------------------------------------
# Latency counts from the block's clock pin, and inside a partition from
# the driver of its clock pin, so the partition's figure also carries the
# top's wire up to that pin.
set sources {}
foreach clock [all_clocks] {
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set latency [clock_latency_ps $port $corner]
  if {$latency eq ""} {
    problem "no clock arrival at $port"
    finish
  }
  dict set sources [get_name $clock] $latency
}

set partition_base {}
dict for {instance level} $instances {
  set net [get_nets -quiet -of_objects [get_pins -quiet $instance/$partition_clock]]
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      set driver [get_full_name $pin]
    }
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction == input"] {
    set driver [get_full_name $port]
  }
  set latency [expr {$driver eq "" ? "" : [clock_latency_ps $driver $corner]}]
  if {$latency eq ""} {
    problem "no clock found at the driver of $instance/$partition_clock"
  } else {
    dict set partition_base $instance $latency
  }
}

set latencies {}
set unclocked {}
foreach pin [clock_sink_pins $macro_masters] {
  set name [get_full_name $pin]
  set latency [clock_latency_ps $name $corner]
  set clocks [get_property $pin clocks]
  if {$latency eq "" || [llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set group [lindex [split $name /] 0]
  if {![dict exists $instances $group]} {
    set group top
  }
  dict lappend latencies $clock,block [expr {$latency - [dict get $sources $clock]}]
  dict lappend latencies $clock,$group [expr {$latency - [dict get $sources $clock]}]
  if {[dict exists $partition_base $group]} {
    dict lappend latencies $clock,$group,inside [expr {$latency - [dict get $partition_base $group]}]
  }
}

set stream [open $out_dir/clock.rpt w]
puts $stream [format "%-10s %-16s %7s %9s %9s %9s %9s" clock group sinks min max mean skew]
foreach key [lsort [dict keys $latencies]] {
  lassign [spread [dict get $latencies $key]] count low high mean
  lassign [split $key ,] clock group inside
  if {$inside ne ""} {
    set group "$group inside"
  }
  puts $stream [format "%-10s %-16s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group $count $low $high $mean [expr {$high - $low}]]
}
close $stream
puts [exec cat $out_dir/clock.rpt]

set misses {}
if {[llength $unclocked]} {
  lappend misses "[llength $unclocked] sinks see no clock, first: [lrange $unclocked 0 2]"
}
set details {}
foreach clock [dict keys $sources] {
  if {![dict exists $latencies $clock,block]} {
    lappend misses "$clock reaches no sink"
    continue
  }
  lassign [spread [dict get $latencies $clock,block]] count low high mean
  lappend details [format "%s %.1f to %.1f ps, mean %.1f" $clock $low $high $mean]
  if {$high > [dict get $limits insertion_ps]} {
    lappend misses [format "%s: %.1f ps from the block pin (at most %d)" $clock $high [dict get $limits insertion_ps]]
  }
}
verdict insertion $misses [join $details ", "]

set misses {}
set details {}
dict for {instance level} $instances {
  foreach clock [dict keys $sources] {
    if {![dict exists $latencies $clock,$instance,inside]} {
      continue
    }
    lassign [spread [dict get $latencies $clock,$instance,inside]] count low high mean
    lappend details [format "%s %.1f" $instance $high]
    if {$high > [dict get $limits partition_insertion_ps]} {
      lappend misses [format "%s: %.1f ps inside (at most %d)" $instance $high [dict get $limits partition_insertion_ps]]
    }
  }
}
verdict partition_insertion $misses "max [join $details {, }] ps"

set misses {}
set details {}
foreach clock [dict keys $sources] {
  if {![dict exists $latencies $clock,block]} {
    continue
  }
  lassign [spread [dict get $latencies $clock,block]] count low high mean
  set skew [expr {$high - $low}]
  lappend details [format "%s %.1f ps over %d sinks" $clock $skew $count]
  if {$skew > [dict get $limits skew_ps]} {
    lappend misses [format "%s: %.1f ps (at most %d)" $clock $skew [dict get $limits skew_ps]]
  }
}
verdict skew $misses [join $details ", "]

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
finish
