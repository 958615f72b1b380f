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

read_level_lefs $lef_dir $vt_flavours $macro_masters $block_lefs
read_def $::env(INPUT_DEF)
write_db $::env(OUTPUT_DB)
