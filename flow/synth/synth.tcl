# ===========================================================================
# synth.tcl : Yosys synthesis of one level at the slow corner
# ===========================================================================

yosys -import
source [file join [file dirname [info script]] .. common setup.tcl]

set level  $::env(SYNTH_LEVEL)
set outdir $::env(SYNTH_OUTDIR)
set synth_dir $project_root/flow/synth

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# ABC reads no compressed Liberty, so runtime copies go to the output folder.
file mkdir $outdir/liberty
set cell_libs {}
foreach lib [corner_libs slow] {
  set plain $outdir/liberty/[file tail [string map {.gz ""} $lib]]
  exec gzip -dcf $lib > $plain
  lappend cell_libs $plain
}
set flop_lib [lsearch -inline $cell_libs *_SEQ_RVT_*]

# Every level reads every macro, since the top elaborates its partitions
# before it turns them into black boxes.
set macro_libs {}
foreach other $levels {
  foreach macro $level_macros($other) {
    lappend macro_libs $lib_dir/$macro.lib
  }
}

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

# ---------------------------------------------------------------------------
# RTL
# ---------------------------------------------------------------------------

# The clock gate wrapper is replaced by its ICG view, and the macro models
# stay out: the macros are black boxes from their Liberty.
foreach file [lsort [glob $project_root/rtl/*.v]] {
  if {[file tail $file] ne "fbwc_clock_gate.v"} {
    read_verilog -defer $file
  }
}
read_verilog -defer $synth_dir/fbwc_clock_gate.v

hierarchy -check -top $level

# The top sees its partitions as hardened blocks.
foreach block $level_blocks($level) {
  blackbox $block
}
hierarchy -check -top $level

# ---------------------------------------------------------------------------
# Generic synthesis
# ---------------------------------------------------------------------------

synth -top $level -flatten -noabc

chformal -remove
opt -purge

# ---------------------------------------------------------------------------
# Flops
# ---------------------------------------------------------------------------

# Each flop is named after its RTL register bit, so that equivalence and the
# scan swap find it again.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# ---------------------------------------------------------------------------
# Logic
# ---------------------------------------------------------------------------

setundef -zero

# ABC's output load is four BUFx2 inputs.
set constraint_file $outdir/abc.constr
set stream [open $constraint_file w]
puts $stream "set_driving_cell $buffer_cell"
puts $stream "set_load 3.9"
close $stream

# ABC substitutes the delay target only in its own scripts.
set script_file $outdir/abc.script
set stream [open $synth_dir/abc.script]
set script [string map [list "{D}" $core_period_ps] [read $stream]]
close $stream
set stream [open $script_file w]
puts -nonewline $stream $script
close $stream

abc -D $core_period_ps -script $script_file -constr $constraint_file {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge

# ---------------------------------------------------------------------------
# Ties, buffers and checks
# ---------------------------------------------------------------------------

hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y

tee -o $outdir/$level.synth.check.txt check
check -assert -mapped

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------

set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $outdir/$level.synth.stat.txt stat {*}$stat_args
tee -q -o $outdir/$level.synth.stat.json stat -json {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $outdir/$level.synth.v
