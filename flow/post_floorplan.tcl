# ==============================================================================
# post_floorplan.tcl  Scan flops, macros and pins after the outline
# ==============================================================================

source $::env(FLOORPLAN_DATA)

# Scan flops go in before the grid, which the swap cannot follow, and before
# the fences, which hold cells by instance.
source [file join [file dirname [info script]] scan_swap.tcl]

# Every flop is made anew by the swap, which drops the exceptions bound to the
# old ones, so the constraints are read again.
read_sdc $::env(CONSTRAINTS_SDC)

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] channel_diodes.tcl]
source [file join [file dirname [info script]] pins.tcl]
