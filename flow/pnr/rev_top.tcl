# ==========================================================================
# rev_top.tcl : a revision's top database on its partitions' views
# ==========================================================================
# The top's own layout stays revision A's. Its DEF is read again over the
# revision's partition LEFs (INGRESS_DIR, SLICE_DIR), so that the database
# holds the partitions as the revision built them.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/setup.tcl
set level    fbwc_top
set platform $::env(FLOW_HOME)/platforms/asap7
source $flow_dir/pnr/procs.tcl
source $flow_dir/$level/setup.tcl

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $vt_flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $lef_dir/$macro.lef
}
foreach lef_file $block_lefs {
  read_lef $lef_file
}
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
