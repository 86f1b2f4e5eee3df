# ==============================================================================
# views_extract.tcl  Nominal parasitics of one routed level
# ==============================================================================

source [file join [file dirname [info script]] views_load.tcl]

# The flow's rules hold one model, the kit's calibrated nominal set. The
# corners are scaled from it afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_NOMINAL_SPEF)
