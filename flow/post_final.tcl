# ==============================================================================
# post_final.tcl  Timing on the extracted final layout
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] corner_spef.tcl]

read_corner_spef $::env(RESULTS_DIR)/6_final.spef
stage_report final
mode_tree_report $::env(PLACED_REPORT_DIR)/final_mode_trees.txt
