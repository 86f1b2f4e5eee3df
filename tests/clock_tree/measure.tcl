# ==============================================================================
# measure.tcl  Clock arrival at every register and macro clock pin
# ==============================================================================

source [file join [file dirname [info script]] .. flat_timing load.tcl]

# ------------------------------------------------------------------------------
# Sinks of each clock
# ------------------------------------------------------------------------------

# all_registers counts the SRAMs' A_CLK pins with the flip-flops and leaves the
# clock gates out, which are part of the tree. The channels are linked flat, so
# their flip-flops are sinks of core_clk like the top's.
foreach sink_clock [all_clocks] {
  set clock_name [get_name $sink_clock]
  puts $table [join [list clock $clock_name] \t]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $sink_clock -clock_pins] {
      set sink_arrival [get_property $pin arrival_max_$edge]
      puts $table [join [list sink $clock_name $edge [get_full_name $pin] $sink_arrival] \t]
    }
  }
}

# ------------------------------------------------------------------------------
# Every register clock pin
# ------------------------------------------------------------------------------

foreach pin [all_registers -clock_pins] {
  puts $table [join [list register [get_full_name $pin]] \t]
}

puts $table end
close $table
