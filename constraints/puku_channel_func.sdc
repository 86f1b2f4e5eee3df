# ==============================================================================
# puku_channel_func.sdc  Functional mode of the tracking channel
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 8.000 [get_ports core_clk]

set_clock_uncertainty -setup 0.240 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode pin
# ------------------------------------------------------------------------------

# The flow and the timing views set ::flow_scan_free to leave scan_en open, so
# that shift paths get hold repair at this clock and scan_en gets its buffer
# tree, and the views hold for both modes.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
  # Functional operation holds the scan muxes and clock gate test enables off.
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] puku_channel_common.sdc]
