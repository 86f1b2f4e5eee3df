# ==============================================================================
# corner_rc.tcl  Wire estimates scaled to sign-off's corners
# ==============================================================================

# Sign-off extracts the slow corner with 12% more wire capacitance than the
# nominal rules and the fast corner with 12% less. The platform's estimates
# are nominal, so repair stopped early on the long band nets at the slow
# corner. The platform's values, with the technology LEF's via resistance,
# are set again for each corner with the capacitance scaled. This serves
# repair only, and the final extraction stays nominal.
proc scaled_rc {command corner scale args} {
  set index [lsearch -exact $args -capacitance]
  if {$index >= 0} {
    incr index
    lset args $index [expr {[lindex $args $index] * $scale}]
  }
  $command {*}$args -corner $corner
}

rename set_layer_rc nominal_set_layer_rc
rename set_wire_rc nominal_set_wire_rc
foreach {corner scale} {slow 1.12 fast 0.88} {
  proc set_layer_rc {args} "scaled_rc nominal_set_layer_rc $corner $scale {*}\$args"
  proc set_wire_rc {args} "scaled_rc nominal_set_wire_rc $corner $scale {*}\$args"
  source [file join [file dirname [info script]] layer_rc.tcl]
}
rename set_layer_rc {}
rename set_wire_rc {}
rename nominal_set_layer_rc set_layer_rc
rename nominal_set_wire_rc set_wire_rc
puts "wire estimates scaled to 1.12 of the capacitance at the slow corner and 0.88 at the fast"
