# ==========================================================================
# cell_models.tcl : functional cell models from the typical Liberty
# ==========================================================================
# CELL_MODELS=cells.v yosys -c cell_models.tcl

yosys -import
set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. .. flow common setup.tcl]

# The clock gates carry a state table that read_liberty skips; the bench
# has its own model for them.
foreach lib_file [corner_libs typical] {
  read_liberty -ignore_miss_func $lib_file
}
write_verilog -noattr $::env(CELL_MODELS)
