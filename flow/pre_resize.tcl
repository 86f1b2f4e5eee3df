# ==============================================================================
# pre_resize.tcl  Mode ports, reset star, channel outputs before repair
# ==============================================================================

source [file join [file dirname [info script]] mode_trees.tcl]
source [file join [file dirname [info script]] reset_star.tcl]
source [file join [file dirname [info script]] channel_outputs.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]
