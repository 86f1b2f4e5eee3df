# ==============================================================================
# post_grt.tcl  Timing on the global routes
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# The router's own check after detailed routing read some nets into the
# channels just over the limit, so the repair keeps 30% below it.
repair_antennas -ratio_margin 30

estimate_parasitics -global_routing
stage_report grt
