# ==============================================================================
# post_grt.tcl  Timing on the global routes
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

estimate_parasitics -global_routing
stage_report grt
