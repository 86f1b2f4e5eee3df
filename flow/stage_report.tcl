# ==============================================================================
# stage_report.tcl  Slack per clock and clock arrivals of a stage
# ==============================================================================

# Worst and total slack of one path group, and its failing ends
proc group_slack {group delay corners} {
  set paths [find_timing_paths -path_group $group -path_delay $delay -corner $corners \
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

# Earliest and latest insertion of the channel's own tree at the slow corner,
# from the channel flow's report, or else the largest figure of its view
proc channel_insertion {} {
  set report $::env(CHANNEL_CLOCK_REPORT)
  if {[file exists $report]} {
    set handle [open $report r]
    set text [read $handle]
    close $handle
    if {[regexp -line {^slow\s.*earliest\s+([0-9.]+)\s+ns\s+latest\s+([0-9.]+)\s+ns} $text -> earliest latest]} {
      return [list $earliest $latest]
    }
  }
  set lib $::env(CHANNEL_VIEWS)/puku_channel_slow.lib
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type\s*:\s*"?max_clock_tree_path"?\s*;(.*?)\}\s*\}} $text -> arc]} {
    utl::error FLW 961 "neither $report nor $lib gives the channel's insertion"
  }
  regexp {values\s*\(([^)]*)\)} $arc -> values
  set largest 0.0
  foreach value [regexp -all -inline {[-0-9.eE+]+} $values] {
    set largest [expr {max($largest, $value)}]
  }
  utl::warn FLW 962 "no clock report of the channel, its view's largest insertion $largest ns is taken"
  return [list $largest $largest]
}

# Clock arrivals at the sinks of one clock: the top's registers and SRAMs,
# and for the core clock also the channels' clock pins, and the earliest and
# latest flops behind them, which the flat layout sees.
proc sink_groups {clock} {
  set groups {}
  set insertion ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "puku_channel"} {
      if {$insertion eq ""} {
        set insertion [channel_insertion]
      }
      dict lappend groups "$clock channel pins" $arrival
      foreach delay $insertion {
        dict lappend groups "$clock channel flops" [expr {$arrival + $delay}]
        dict lappend groups "$clock flat" [expr {$arrival + $delay}]
      }
    } else {
      dict lappend groups "$clock top" $arrival
      dict lappend groups "$clock flat" $arrival
    }
  }
  if {$insertion eq "" && [dict exists $groups "$clock top"]} {
    set groups [dict create $clock [dict get $groups "$clock top"]]
  }
  return $groups
}

# Setup at the slow corner and hold at both corners per clock, then the
# latest and earliest clock arrival at the registers of each clock (slow
# corner, late arrivals with the derate, SRAM clock pins included).
proc stage_report {stage} {
  set report_dir $::env(PLACED_REPORT_DIR)
  file mkdir $report_dir

  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  set clocks [lsort $clocks]

  set summary [open $report_dir/${stage}_timing.txt w]
  puts $summary [format "%-12s %9s %10s %7s   %9s %10s %7s" group "setup WNS" "TNS" failing \
    "hold WNS" "TNS" failing]
  foreach group [concat $clocks asynchronous] {
    lassign [group_slack $group max slow] setup_worst setup_total setup_failing
    lassign [group_slack $group min {slow fast}] hold_worst hold_total hold_failing
    puts $summary [format "%-12s %9s %10.3f %7d   %9s %10.3f %7d" $group \
      $setup_worst $setup_total $setup_failing $hold_worst $hold_total $hold_failing]
  }

  puts $summary ""
  puts $summary [format "%-22s %7s %9s %9s %9s" clock sinks latest earliest skew]
  foreach clock $clocks {
    set groups [sink_groups $clock]
    if {[dict size $groups] == 0} {
      puts $summary [format "%-22s %7d %9s %9s %9s" $clock 0 none none none]
    }
    foreach group [lsort [dict keys $groups]] {
      set arrivals [dict get $groups $group]
      set arrivals [lsort -real $arrivals]
      set latest   [lindex $arrivals end]
      set earliest [lindex $arrivals 0]
      puts $summary [format "%-22s %7d %9.3f %9.3f %9.3f" $group [llength $arrivals] $latest $earliest \
        [expr {$latest - $earliest}]]
    }
  }
  close $summary

  report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/${stage}_paths.txt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} \
    -format full_clock_expanded > $report_dir/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_limits.txt
  report_design_area > $report_dir/${stage}_area.txt
}

# Cells, depth and the worst slew and load of the scan_en and test_mode
# trees. Both ports are under case analysis in every mode, which leaves their
# nets without a transition, so the case is lifted and each port gets an
# input delay while they are read. Only the final stage calls this, since the
# constraints are not put back.
proc mode_tree_report {report} {
  set block [ord::get_db_block]
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  set_input_delay 0.0 -clock core_clk $ports

  set handle [open $report w]
  puts $handle [format "%-10s %6s %6s %14s %12s %10s %10s" port cells depth "channel pins" "deepest pin" \
    "slew (ns)" "load (fF)"]
  foreach port {scan_en test_mode} {
    set cells 0
    set depth 0
    set pins {}
    set slew 0.0
    set load 0.0
    set pending [list [list [[$block findBTerm $port] getNet] 0]]
    while {[llength $pending] > 0} {
      lassign [lindex $pending 0] net level
      set pending [lrange $pending 1 end]
      set load [expr {max($load, 1000.0 * [get_property [get_nets [$net getName]] capacitance])}]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] && ![string match "_*" [$inst getName]]} {
          incr cells
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend pending [list [$output getNet] [expr {$level + 1}]]
            }
          }
        } else {
          set depth [expr {max($depth, $level)}]
          if {$master eq "puku_channel"} {
            lappend pins $level
          }
        }
      }
    }
    set pins [lsort -integer $pins]
    puts $handle [format "%-10s %6d %6d %14d %12s %10.3f %10.1f" $port $cells $depth [llength $pins] \
      [expr {[llength $pins] > 0 ? [lindex $pins end] : "-"}] $slew $load]
  }
  close $handle
}
