# ==========================================================================
# extract.tcl : parasitics of a routed database
# ==========================================================================

source [file join [file dirname [info script]] open.tcl]

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
