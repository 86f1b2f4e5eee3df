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
# Clock insertion at the sinks
# ------------------------------------------------------------------------------

# The top delivers the channel's clock pin this much earlier than its own
# sinks. The flat clock measurement counts the late arrival at every flop and
# the SRAM's clock pin, and the derated spread runs from the earliest early
# arrival to the latest late one. Clock gates sit inside the tree and are
# listed apart.
proc arrival_range {pins} {
  if {[llength $pins] == 0} {
    utl::error FLW 992 "no clock sinks in a group of the insertion table"
  }
  set late {}
  set early {}
  foreach pin $pins {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set late [lsort -real $late]
  set total 0.0
  foreach value $late {
    set total [expr {$total + $value}]
  }
  return [list [llength $late] [lindex $late 0] [expr {$total / [llength $late]}] [lindex $late end] \
    [lindex [lsort -real $early] 0]]
}

set flops {}
set sram {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match "RM_IHPSG13_*" [get_property [get_property $pin instance] ref_name]]} {
    lappend sram $pin
  } else {
    lappend flops $pin
  }
}
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "*gcp*" [[$inst getMaster] getName]]} {
    lappend gates [get_pins [$inst getName]/CLK]
  }
}

set table [open $::env(VIEWS_INSERTION) w]
puts $table [format "%-6s %-6s %6s %8s %8s %8s %8s %8s" corner sinks count "min" "mean" "max" "spread" "derated"]
foreach {group pins} [list flops $flops sram $sram all [concat $flops $sram] gates $gates] {
  lassign [arrival_range $pins] count low mean high early
  puts $table [format "%-6s %-6s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $::env(VIEWS_CORNER) $group $count \
    $low $mean $high [expr {$high - $low}] [expr {$high - $early}]]
}

# The top's flow reads this line for the insertion that its tree allows for.
lassign [arrival_range [concat $flops $sram]] count low mean high early
puts $table [format "%-6s %6d sinks  mean %.3f ns  earliest %.3f ns  latest %.3f ns  spread %.3f ns" \
  $::env(VIEWS_CORNER) $count [mean_clock_arrival core_clk] $early $high [expr {$high - $early}]]
close $table

write_timing_model -library_name puku_channel_$::env(VIEWS_CORNER) -cell_name puku_channel $::env(VIEWS_LIBERTY)
