# ==============================================================================
# post_grt.tcl  Mode port trees and timing on the global routes
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

# ------------------------------------------------------------------------------
# Mode port trees
# ------------------------------------------------------------------------------

# Sign-off holds scan_en and test_mode constant and still reads the slew of
# their trees, which reached 2.1 ns on the global routes, since the stages
# carry both ports under case analysis. For one repair here the case is lifted
# and the ports get an input delay. Both are put back before anything is
# timed, because the timer would carry scan_en through the clock gates' test
# enable into the clock pins.
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
set_input_delay 0.0 -clock core_clk $mode_ports
estimate_parasitics -global_routing
global_route -start_incremental
repair_design_helper

# Repaired to the limit on these estimates, the scan_en tree still read up to
# 0.94 ns at sign-off's slow corner. Each buffer or inverter of the trees
# whose output slew is over 0.4 ns is made larger, a size at a time.
proc mode_tree_drivers {ports} {
  set drivers {}
  set pending {}
  foreach port $ports {
    lappend pending [get_nets -of_objects [get_ports $port]]
  }
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} {
        lappend drivers $cell
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return $drivers
}

set larger {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16
            sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
set larger [dict create {*}$larger]
set resized 0
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -global_routing
  set changed 0
  foreach cell [mode_tree_drivers {scan_en test_mode}] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set master [get_property $cell ref_name]
    if {[get_property $output slew_max] > 0.4 && [dict exists $larger $master] && ![[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} {
      replace_cell $cell [dict get $larger $master]
      incr changed
    }
  }
  incr resized $changed
  if {$changed == 0} {
    break
  }
}
puts "mode port trees: $resized buffers made larger"
detailed_placement
global_route -end_incremental
unset_input_delay -clock core_clk $mode_ports
set_case_analysis 0 $mode_ports

# The router's own check after detailed routing read some nets into the
# channels just over the limit, so the repair keeps 30% below it.
repair_antennas -ratio_margin 30

estimate_parasitics -global_routing
stage_report grt

source [file join [file dirname [info script]] crossings.tcl]
band_crossings $::env(PLACED_REPORT_DIR)/grt_crossings.txt
