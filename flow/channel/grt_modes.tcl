# ==============================================================================
# grt_modes.tcl  Congestion and timing of the global-routed channel per mode
# ==============================================================================

# Run once for each mode, since constraints read into one session add up.
set mode     $::env(CHANNEL_MODE)
set reports  $::env(CHANNEL_REPORTS)
set mode_sdc [file join [file dirname $::env(SDC_FILE)] puku_channel_$mode.sdc]

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb

set ::clock_tree_built 1
read_sdc $mode_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Crowded gcells of a second route on a copy
# ------------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Setup at the slow corner, hold at both
# ------------------------------------------------------------------------------

proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  return [format "%.3f" [get_property [lindex $paths 0] slack]]
}

set table [open $reports/grt_$mode.txt w]
puts $table [format "%-6s %-6s %10s %10s %10s" mode corner "setup" "hold" "TNS"]
foreach corner {slow fast} {
  puts $table [format "%-6s %-6s %10s %10s %10.3f" $mode $corner [worst_slack max $corner] \
    [worst_slack min $corner] [total_negative_slack -corner $corner -max]]
}
close $table

report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
  > $reports/grt_${mode}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
  > $reports/grt_${mode}_hold.txt
