# ==============================================================================
# pre_resize.tcl  Mode ports, reset star, channel outputs before repair
# ==============================================================================

source [file join [file dirname [info script]] mode_trees.tcl]
source [file join [file dirname [info script]] mode_star.tcl]
source [file join [file dirname [info script]] reset_star.tcl]
source [file join [file dirname [info script]] channel_outputs.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]

# Long band nets read well below the slew limit on every estimate of the flow
# and on its own extraction, yet sign-off's extraction read up to 1.26 ns on
# 1.1 mm register response nets from the channels' output buffers. Every wire
# over 500 um gets a buffer here, before the flow's own repair.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design -max_wire_length 500 -cap_margin $::env(CAP_MARGIN)
