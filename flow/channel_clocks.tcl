# ==============================================================================
# channel_clocks.tcl  Channel clock pins centred on the top's sinks
# ==============================================================================

# The tree builder reaches each channel's clock pin early by the insertion of
# the channel's view, which is its latest flop, so the channel's flops end up
# at the early side of the top's own sinks. Delay cells before each pin move
# the middle of the channel's flops to the middle of the top's sinks, so the
# flat spread is the larger of the two levels' own spreads.
proc centre_channel_clocks {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set delay_cell sg13g2_buf_2
  set most_cells 8

  lassign [channel_insertion] earliest latest
  set channel_middle [expr {($earliest + $latest) / 2.0}]

  # The ideal lead that the constraints gave the pins before the tree goes.
  unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == puku_channel" *] -filter "name == core_clk"]
  estimate_parasitics -placement
  set channel_pins {}
  set top {}
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "puku_channel"} {
      lappend channel_pins [get_full_name $pin]
    } elseif {[string is double -strict $arrival]} {
      lappend top $arrival
    }
  }
  set top [lsort -real $top]
  set target [expr {([lindex $top 0] + [lindex $top end]) / 2.0 - $channel_middle}]
  puts [format "top sinks %.3f to %.3f ns, channel flops %.3f to %.3f ns behind their pin, pin target %.3f ns" \
    [lindex $top 0] [lindex $top end] $earliest $latest $target]

  # Small buffers go in one at a time, each right before the pin, so the step
  # stays near 0.1 ns, until the next one would overshoot by more than it gains.
  set added {}
  foreach name $channel_pins {
    set pin   [get_pins $name]
    set start [get_property $pin arrival_max_rise]
    set step  0.0
    for {set count 0} {$count < $most_cells} {incr count} {
      set arrival [get_property $pin arrival_max_rise]
      if {$target - $arrival < $step / 2.0 || $target - $arrival <= 0.0} {
        break
      }
      set inst [get_cells -of_objects $pin]
      set iterm [[$block findInst [get_full_name $inst]] findITerm core_clk]
      lassign [$iterm getAvgXY] found x y
      set cell [insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name channel_clock_delay -net_name channel_clock_delay]
      lappend added [get_full_name $cell]
      estimate_parasitics -placement
      set step [expr {[get_property $pin arrival_max_rise] - $arrival}]
    }
    puts [format "%s %.3f -> %.3f ns, %d delay cells" $name $start [get_property $pin arrival_max_rise] $count]
  }
  if {[llength $added] > 0} {
    set_dont_touch $added
  }
  return [llength $added]
}
