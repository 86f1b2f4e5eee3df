# ==============================================================================
# stage_report.tcl  Slack, clock arrivals and area of a channel stage
# ==============================================================================

# Worst and total slack of core_clk, and its failing ends
proc group_slack {delay corners} {
  set paths [find_timing_paths -path_group core_clk -path_delay $delay -corner $corners \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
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
    return [list none 0.0 0]
  }
  return [list [format "%.3f" $worst] $total $failing]
}

# Latest and earliest clock arrival at the flops and the SRAM, over the corners
proc clock_arrivals {} {
  set latest ""
  set earliest ""
  set sinks 0
  foreach pin [all_registers -clock_pins] {
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late]} {
      continue
    }
    incr sinks
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
  }
  return [list $sinks $latest $earliest]
}

# Standard cell area (no fill), and utilization of the core with the SRAM
proc placed_area {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  set macro 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro [expr {$macro + $size}]
    } elseif {![string match "sg13g2_fill*" [$master getName]] && ![string match "sg13g2_decap*" [$master getName]]} {
      incr cells
      set area [expr {$area + $size}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  return [list $cells $area [expr {100.0 * ($area + $macro) / $core_area}]]
}

# Tables into the reports folder, and one line into the status file
proc stage_report {stage} {
  set report_dir $::env(CHANNEL_REPORTS)
  file mkdir $report_dir

  lassign [group_slack max slow] setup_worst setup_total setup_failing
  lassign [group_slack min {slow fast}] hold_worst hold_total hold_failing
  lassign [placed_area] cells area utilization

  set summary [open $report_dir/${stage}_timing.txt w]
  puts $summary [format "%-10s %9s %10s %7s   %9s %10s %7s" group "setup WNS" "TNS" failing "hold WNS" "TNS" failing]
  puts $summary [format "%-10s %9s %10.3f %7d   %9s %10.3f %7d" core_clk \
    $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  puts $summary ""
  foreach corner {slow fast} {
    with_output_to_variable latency {report_clock_latency -scenes $corner -digits 3}
    puts $summary "$corner corner"
    puts $summary $latency
  }
  set insertion ""
  lassign [clock_arrivals] sinks latest earliest
  if {$sinks > 0 && [get_property [get_clocks core_clk] is_propagated]} {
    set insertion [format "clock arrivals %.3f to %.3f ns" $earliest $latest]
  }
  puts $summary ""
  puts $summary [format "cells %d, cell area %.0f um2, utilization %.1f%%" $cells $area $utilization]
  close $summary

  report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt

  set status [open $::env(CHANNEL_STATUS) a]
  puts $status [format "%s  %-7s cells %d, area %.0f um2, util %.1f%%, setup WNS %s TNS %.2f, hold WNS %s%s" \
    [clock format [clock seconds] -format "%Y-%m-%d %H:%M" -gmt 1] $stage $cells $area $utilization \
    $setup_worst $setup_total $hold_worst [expr {$insertion eq "" ? "" : ", $insertion"}]]
  close $status
}
