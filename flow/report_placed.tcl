# ==============================================================================
# report_placed.tcl  Placed timing per clock, area and DEF
# ==============================================================================

set report_dir $::env(PLACED_REPORT_DIR)
file mkdir $report_dir

source [file join [file dirname [info script]] corner_rc.tcl]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup slack per clock at the slow corner
# ------------------------------------------------------------------------------

set summary [open $report_dir/placed_timing.txt w]
puts $summary [format "%-12s %10s %12s %10s" group "WNS (ns)" "TNS (ns)" failing]
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}

# Recovery checks of the reset trees fall in their own group.
foreach group [concat [lsort $clocks] asynchronous] {
  set paths [find_timing_paths -path_group $group -corner slow -group_path_count 1000000 \
    -endpoint_path_count 1 -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    set worst "none"
  } else {
    set worst [format "%.3f" $worst]
  }
  puts $summary [format "%-12s %10s %12.3f %10d" $group $worst $total $failing]
}
close $summary

set paths_file $report_dir/placed_paths.txt
file delete $paths_file
foreach clock [lsort $clocks] {
  report_checks -path_group $clock -path_delay max -corner slow -group_path_count 3 \
    -fields {slew cap fanout} -format full_clock_expanded >> $paths_file
}
report_checks -path_delay min -corner fast -group_path_count 5 > $report_dir/placed_hold.txt
report_design_area > $report_dir/placed_area.txt

# ------------------------------------------------------------------------------
# Power and static drop estimate
# ------------------------------------------------------------------------------

# Default activity, and every TopMetal1 strap taken as a feed, so the drop is a
# lower bound until the chip's feed points are known.
report_power -corner slow > $report_dir/placed_power.txt
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow
}

# ------------------------------------------------------------------------------
# Placed layout for the early sign-off and the picture
# ------------------------------------------------------------------------------

write_def $::env(PLACED_DEF)
