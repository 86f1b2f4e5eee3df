# ==============================================================================
# views_arrival.tcl  Reference pins of the port budgets in one mode
# ==============================================================================

source [file join [file dirname [info script]] views_load.tcl]

# ------------------------------------------------------------------------------
# Every corner at once
# ------------------------------------------------------------------------------

# With all three corners loaded, at_mean_arrival picks the register nearest the
# mean arrival at each of them, so one pin serves every corner.
define_corners slow typ fast
foreach corner {slow typ fast} {
  read_corner_libraries $corner $corner
}
foreach corner {slow typ fast} {
  read_spef -corner $corner $::env(VIEWS_SPEF_DIR)/$::env(VIEWS_CELL)_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

# ------------------------------------------------------------------------------
# Reference pin of each clock
# ------------------------------------------------------------------------------

set table [open $::env(VIEWS_ARRIVALS) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set pin ""
  if {[dict exists $words -reference_pin]} {
    set pin [get_full_name [dict get $words -reference_pin]]
  }
  puts $table [join [list $name $pin] \t]
  foreach corner {slow typ fast} {
    puts [format "%-9s %-5s mean arrival %.3f ns" $name $corner [mean_clock_arrival $name $corner]]
  }
  puts [format "%-9s reference pin %s" $name $pin]
}
close $table
