# ==============================================================================
# puku_channel_shift.sdc  Scan shift mode of the tracking channel
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 40.000 [get_ports core_clk]

set_clock_uncertainty -setup 1.200 [get_clocks core_clk]
set_clock_uncertainty -hold  0.050 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------------------

# Shift selects the scan input of every flip-flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# The tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports core_rst_n]

source [file join [file dirname [info script]] puku_channel_common.sdc]
