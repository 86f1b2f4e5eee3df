# ==============================================================================
# channel_clocks.tcl  Channel clock pins centred on the top's sinks
# ==============================================================================

# The tree builder reaches each channel's clock pin early by the insertion of
# the channel's view, which is its latest flop, so the channel's flops end up
# at the early side of the top's own sinks. Delay cells before each pin move
# the middle of the channel's flops to the middle of the top's sinks, so the
# flat spread is the larger of the two levels' own spreads. The flat spread
# also grows by the spread of the eight pins, so the pins are held together
# too: whole cells first, then each cell sized to the one that brings its pin
# nearest the target.
#
# The channel's clock pin loads 76 fF, on which a small delay cell gave 0.27
# to 0.73 ns of slew at sign-off, and the channel's own tree then added up to
# 0.17 ns that its view does not show. The cell at the pin is therefore always
# a sg13g2_buf_8, and the delay cells stand before it.
proc centre_channel_clocks {estimate} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set delay_cell  sg13g2_buf_2
  set driver_cell sg13g2_buf_8
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
  set most_cells 8
  set step 0.1

  lassign [channel_insertion] earliest latest
  set channel_middle [expr {($earliest + $latest) / 2.0}]

  # The ideal lead that the constraints gave the pins before the tree goes.
  unset_clock_latency [get_pins -of_objects [get_cells -filter "ref_name == puku_channel" *] -filter "name == core_clk"]
  channel_parasitics $estimate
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

  set arrivals {}
  foreach name $channel_pins {
    set pin   [get_pins $name]
    set start [get_property $pin arrival_max_rise]

    # Pin driver
    set cells [pin_delay_cells $pin]
    if {[llength $cells] == 0} {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      lassign [[$inst findITerm core_clk] getAvgXY] found x y
      set cell [insert_buffer -load_pins [list $pin] -buffer_cell $driver_cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name channel_clock_delay -net_name channel_clock_delay]
      set_dont_touch $cell
      channel_parasitics $estimate
    } elseif {[[[lindex $cells 0] getMaster] getName] ne $driver_cell} {
      set cell [get_cells [[lindex $cells 0] getName]]
      unset_dont_touch $cell
      replace_cell $cell $driver_cell
      set_dont_touch $cell
      channel_parasitics $estimate
    }

    # Whole cells, each before the driver. The extracted layout has no wire on
    # a net that a new or removed cell makes, and read a pin up to 0.2 ns early
    # that way, so there the cells are only sized.
    for {set round 0} {$round < $most_cells && $estimate ne "-extracted"} {incr round} {
      set arrival [get_property $pin arrival_max_rise]
      set cells [pin_delay_cells $pin]
      set driver [lindex $cells 0]
      if {$arrival < $target - $step / 2.0 && [llength $cells] < $most_cells} {
        lassign [[$driver findITerm A] getAvgXY] found x y
        set held_driver [get_cells [$driver getName]]
        unset_dont_touch $held_driver
        set cell [insert_buffer -load_pins [list [get_pins [$driver getName]/A]] -buffer_cell $delay_cell \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name channel_clock_delay -net_name channel_clock_delay]
        set_dont_touch [list $cell $held_driver]
      } elseif {$arrival > $target + $step / 2.0 && [llength $cells] > 1} {
        # remove_buffers without an instance would take out every buffer.
        set cell [get_cells [[lindex $cells 1] getName]]
        if {[llength $cell] != 1} {
          utl::error FLW 963 "delay cell [[lindex $cells 1] getName] not found"
        }
        unset_dont_touch $cell
        remove_buffers $cell
      } else {
        break
      }
      channel_parasitics $estimate
      set step [expr {max(0.05, abs([get_property $pin arrival_max_rise] - $arrival))}]
    }

    # Sizes, nearest the driver first
    foreach inst [lrange [pin_delay_cells $pin] 1 end] {
      set cell [get_cells [$inst getName]]
      unset_dont_touch $cell
      set best [[$inst getMaster] getName]
      set error [expr {abs([get_property $pin arrival_max_rise] - $target)}]
      foreach size $sizes {
        replace_cell $cell $size
        channel_parasitics $estimate
        set trial [expr {abs([get_property $pin arrival_max_rise] - $target)}]
        if {$trial < $error - 0.001} {
          set best $size
          set error $trial
        }
      }
      replace_cell $cell $best
      set_dont_touch $cell
    }
    channel_parasitics $estimate
    set arrival [get_property $pin arrival_max_rise]
    lappend arrivals $arrival
    puts [format "%s %.3f -> %.3f ns, %d delay cells" $name $start $arrival [llength [pin_delay_cells $pin]]]
  }
  set arrivals [lsort -real $arrivals]
  puts [format "channel clock pins %.3f to %.3f ns against %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] $target]
}

# On the routed layout the extracted parasitics stand, and only the few short
# nets that a change makes go without wire until they are routed again.
proc channel_parasitics {estimate} {
  if {$estimate ne "-extracted"} {
    estimate_parasitics $estimate
  }
}

# Nets of each channel clock pin's delay cells, up to the leaf of the tree
proc channel_clock_nets {} {
  set nets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == puku_channel" *] -filter "name == core_clk"] {
    lappend nets [get_full_name [get_nets -of_objects $pin]]
    foreach inst [pin_delay_cells $pin] {
      lappend nets [[[$inst findITerm A] getNet] getName]
    }
  }
  return $nets
}

# The delay cells of one channel clock pin, from the pin back up the tree
proc pin_delay_cells {pin} {
  set block [ord::get_db_block]
  set inst  [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net   [[$inst findITerm core_clk] getNet]
  set cells {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "channel_clock_delay*" [$driver getName]]} {
      break
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return $cells
}
