# ==============================================================================
# post_grt.tcl  Mode port trees and timing on the global routes
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ------------------------------------------------------------------------------
# Mode port trees
# ------------------------------------------------------------------------------

# Sign-off holds scan_en and test_mode constant and still reads the slew of
# their trees, which reached 2.1 ns on the global routes where no step had
# timed them. They get an input delay for one repair here, and lose it again
# before anything is timed, because the timer would carry scan_en through
# the clock gates' test enable into the clock pins.
set mode_ports [get_ports {scan_en test_mode}]
set_input_delay 0.0 -clock core_clk $mode_ports
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
unset_input_delay -clock core_clk $mode_ports

# The router's own check after detailed routing read some nets into the
# channels just over the limit, so the repair keeps 30% below it.
repair_antennas -ratio_margin 30

estimate_parasitics -global_routing
stage_report grt
