# ===========================================================================
# eco_structure.tcl : changed level synthesized with its kept nets cut
# ===========================================================================
# ECO_SOURCE=build/rev_c/src ECO_LEVEL=fbwc_slice ECO_OUTPUT=build/rev_c/fbwc_slice/fbwc_slice.structure.v \
#   yosys -c scripts/eco_structure.tcl

yosys -import
source [file join $::env(ECO_SOURCE) flow common setup.tcl]

set level  $::env(ECO_LEVEL)
set output $::env(ECO_OUTPUT)

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

# Every cell gets an area of 1, so that ABC's area recovery counts cells,
# which is what the patch's limit counts.
set liberty_dir [file dirname $output]/structure_liberty
file mkdir $liberty_dir
set cell_libs {}
foreach lib [corner_libs slow] {
  set plain $liberty_dir/[file tail [string map {.gz ""} $lib]]
  set text [exec gzip -dcf $lib]
  regsub -all {area : [0-9.]+;} $text {area : 1;} text
  set stream [open $plain w]
  puts -nonewline $stream $text
  close $stream
  lappend cell_libs $plain
}
set flop_lib [lsearch -inline $cell_libs *_SEQ_RVT_*]

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
  read_liberty -lib -overwrite $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
foreach other $levels {
  foreach macro $level_macros($other) {
    read_liberty -lib -overwrite $lib_dir/$macro.lib
  }
}

# ---------------------------------------------------------------------------
# RTL and flops, as in the flow's synthesis
# ---------------------------------------------------------------------------

foreach file [lsort [glob $project_root/rtl/*.v]] {
  if {[file tail $file] ne "fbwc_clock_gate.v"} {
    read_verilog -defer $file
  }
}
read_verilog -defer $project_root/flow/synth/fbwc_clock_gate.v
hierarchy -check -top $level

synth -top $level -flatten -noabc
chformal -remove
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# ---------------------------------------------------------------------------
# Cut and map
# ---------------------------------------------------------------------------

# Each kept net drives an output of its own name, and its loads read an
# input named NAME.cut.i, so that no mapped gate reaches across it.
splitnets
expose -cut -sep .cut. w:* a:keep %i
abc {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L

write_verilog -noattr -noexpr -nohex -nodec $output
