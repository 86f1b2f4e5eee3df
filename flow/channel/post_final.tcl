# ==============================================================================
# post_final.tcl  Timing on the extracted final layout
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

stage_report final
