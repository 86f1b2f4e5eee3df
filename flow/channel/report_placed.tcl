# ==============================================================================
# report_placed.tcl  Placed channel timing, static drop and DEF
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

stage_report placed

# ------------------------------------------------------------------------------
# Power and static drop estimate
# ------------------------------------------------------------------------------

# Default activity, and every Metal5 strap taken as a feed, as the top's
# TopMetal1 straps will cross them.
report_power -corner slow > $::env(CHANNEL_REPORTS)/placed_power.txt
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}

write_def $::env(PLACED_DEF)
