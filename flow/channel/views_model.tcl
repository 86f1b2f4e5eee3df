# ==============================================================================
# views_model.tcl  Liberty view of the channel at one corner
# ==============================================================================

# One corner is loaded in each session, because with several loaded the view
# takes the slow corner's clock-to-output into the fast one.
source [file join [file dirname [info script]] views_load.tcl]

# The constraints come first, because a load set after the parasitics is
# timed wrongly.
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_clock_latency -digits 3

# ------------------------------------------------------------------------------
# Clock insertion at the flops
# ------------------------------------------------------------------------------

# The top delivers the channel's clock pin this much earlier than its own
# sinks. Late arrivals carry the 5% derate, early ones the 0.95.
set latest ""
set earliest ""
set flops 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] is_macro]} {
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  incr flops
  if {$latest eq "" || $late > $latest} {
    set latest $late
  }
  if {$earliest eq "" || $early < $earliest} {
    set earliest $early
  }
}
set table [open $::env(VIEWS_INSERTION) w]
puts $table [format "%-6s %6d flops  mean %.3f ns  earliest %.3f ns  latest %.3f ns  spread %.3f ns" \
  $::env(VIEWS_CORNER) $flops [mean_clock_arrival core_clk] $earliest $latest [expr {$latest - $earliest}]]
close $table

write_timing_model -library_name puku_channel_$::env(VIEWS_CORNER) -cell_name puku_channel $::env(VIEWS_LIBERTY)
