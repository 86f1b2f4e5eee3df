# ==============================================================================
# top_clocks.tcl  Early core clock sinks of the top held to a spread
# ==============================================================================

# The tree builder reaches the engines' SRAM clock pins and a few register
# groups near the centre 0.2 to 0.3 ns before the bulk of the top's sinks,
# while the gated groups in the lane fences come last. Each leaf net whose
# earliest sink lies more than the spread before the latest top sink gets
# small buffers right before its sinks, one at a time, until it is within
# the spread. The channels' pins are centred on the top's sinks after this.
proc raise_early_sinks {spread} {
  set block [ord::get_db_block]
  set delay_cell sg13g2_buf_2
  set most_cells 4

  estimate_parasitics -placement
  set latest 0.0
  set leaves [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "puku_channel"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set latest [expr {max($latest, $arrival)}]
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set floor [expr {$latest - $spread}]

  set added {}
  set raised 0
  dict for {net names} $leaves {
    set pins [get_pins $names]
    set first [leaf_arrivals $pins]
    if {[lindex $first 0] >= $floor} {
      continue
    }
    set step 0.0
    for {set count 0} {$count < $most_cells} {incr count} {
      lassign [leaf_arrivals $pins] earliest last
      if {$earliest >= $floor || $last + $step > $latest} {
        break
      }
      set cell [insert_buffer -load_pins $pins -buffer_cell $delay_cell \
        -buffer_name clock_raise -net_name clock_raise]
      lappend added [get_full_name $cell]
      estimate_parasitics -placement
      set step [expr {[lindex [leaf_arrivals $pins] 0] - $earliest}]
    }
    incr raised
    puts [format "%-40s %d sinks %.3f -> %.3f ns, %d cells" $net [llength $names] [lindex $first 0] \
      [lindex [leaf_arrivals $pins] 0] $count]
  }
  if {[llength $added] > 0} {
    set_dont_touch $added
  }
  puts [format "top core clock sinks: latest %.3f ns, floor %.3f ns, %d leaves raised by %d cells" \
    $latest $floor $raised [llength $added]]
  return [llength $added]
}

proc leaf_arrivals {pins} {
  set earliest ""
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return [list $earliest $latest]
}
