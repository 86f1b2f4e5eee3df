# ==============================================================================
# timing.tcl  Setup and hold of the flat design in one mode
# ==============================================================================

source [file join [file dirname [info script]] load.tcl]

# The lane clocks share no period with core_clk, which every cross-clock path reports.
suppress_message STA 1010

set path_count $::env(PATH_COUNT)

proc level_of {pin} {
  if {[regexp {^(g_channel\[\d+\]\.u_channel)/} [get_full_name $pin] -> channel]} {
    return $channel
  }
  return top
}

proc write_paths {kind side through paths} {
  global table
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    puts $table [join [list $kind $side $through [get_property $path slack] \
      [get_full_name $start] [level_of $start] [get_full_name $end] [level_of $end]] \t]
  }
}

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

foreach {side delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  set failing [llength [find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
  puts $table [join [list summary $side $worst $total $failing] \t]
  write_paths worst $side all [find_timing_paths -path_delay $delay -group_path_count $path_count \
    -endpoint_path_count 1 -sort_by_slack]
}

# ------------------------------------------------------------------------------
# Paths through the channel pins
# ------------------------------------------------------------------------------

foreach channel $channels {
  set boundary [get_pins -of_objects $channel]
  foreach {side delay} {setup max hold min} {
    write_paths boundary $side [get_full_name $channel] [find_timing_paths -through $boundary -path_delay $delay \
      -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  }
}

puts $table end
close $table
