# ===========================================================================
# modules.tcl : cells by module from a hierarchical synthesis
# ===========================================================================

yosys -import
source [file join [file dirname [info script]] .. common setup.tcl]

set level  $::env(SYNTH_LEVEL)
set outdir $::env(SYNTH_OUTDIR)
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "$project_root/rtl"}]
set synth_dir $project_root/flow/synth

# Liberty, RTL and the generic steps as in synth.tcl, but every module is
# kept and mapped on its own. ABC then cannot merge logic across a module
# boundary, so the total is a little above the flat netlist's.
file mkdir $outdir/liberty
set liberty_args {}
foreach lib [corner_libs slow] {
  set plain $outdir/liberty/[file tail [string map {.gz ""} $lib]]
  exec gzip -dcf $lib > $plain
  read_liberty -lib -overwrite $plain
  lappend liberty_args -liberty $plain
}
set flop_lib [lindex [lsearch -all -inline [glob $outdir/liberty/*] *_SEQ_RVT_*] 0]
foreach other $levels {
  foreach macro $level_macros($other) {
    read_liberty -lib -overwrite $lib_dir/$macro.lib
  }
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

foreach file [lsort [glob $rtl_dir/*.v]] {
  if {[file tail $file] ne "fbwc_clock_gate.v"} {
    read_verilog -defer $file
  }
}
read_verilog -defer $synth_dir/fbwc_clock_gate.v
hierarchy -check -top $level
foreach block $level_blocks($level) {
  blackbox $block
}
hierarchy -check -top $level

synth -top $level -noabc
chformal -remove
opt -purge
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set script_file $outdir/modules.abc.script
set stream [open $synth_dir/abc.script]
set script [string map [list "{D}" $core_period_ps] [read $stream]]
close $stream
set stream [open $script_file w]
puts -nonewline $stream $script
close $stream
set constraint_file $outdir/modules.abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $buffer_cell"
puts $stream "set_load 3.9"
close $stream
abc -D $core_period_ps -script $script_file -constr $constraint_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

tee -o $outdir/$level.modules.txt stat
