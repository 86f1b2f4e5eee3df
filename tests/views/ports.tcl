# ==============================================================================
# ports.tcl  Setup, hold and clock-to-output figures at the ports
# ==============================================================================

# An input's setup figure is how long before the clock edge at the clock port
# its data must arrive, and its hold figure how long after that edge it must
# stay. An output's figure is its arrival after the clock edge. Port paths
# start at an input, so they have no common clock path to credit.
proc port_figure {port kind} {
  set side [expr {$kind in {setup late} ? "max" : "min"}]
  if {$kind in {setup hold}} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
  }
  if {[llength $ends] != 1} {
    return [list none none]
  }
  set end [lindex $ends 0]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  if {$kind in {late early}} {
    return [list [get_name [get_property $end startpoint_clock]] $arrival]
  }
  if {![$end is_check]} {
    return [list none none]
  }
  set start [get_property [lindex [get_property $end points] 0] arrival]
  set data [expr {$arrival - $start}]
  set margin [sta::time_sta_ui [$end margin]]
  set clock_delay [sta::time_sta_ui [$end target_clk_delay]]
  set clock [get_name [$end target_clk]]
  if {$kind eq "setup"} {
    return [list $clock [expr {$data + $margin - $clock_delay}]]
  }
  return [list $clock [expr {$clock_delay + $margin - $data}]]
}

proc write_port_figures {path rows} {
  set table [open $path w]
  foreach {port kind} $rows {
    lassign [port_figure $port $kind] clock figure
    puts $table [join [list $port $kind $clock $figure] \t]
  }
  puts $table end
  close $table
}
