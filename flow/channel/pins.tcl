# ==============================================================================
# pins.tcl  Channel ports in their south edge windows
# ==============================================================================

if {![info exists ::floorplan(pins)]} {
  source $::env(FLOORPLAN_DATA)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

# Buses run west to east from bit 0. A location is the pin's centre, half its
# 1 um length inside the die.
set placed 0
foreach entry $::floorplan(pins) {
  lassign $entry group layer_name start end pitch count patterns
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_name $port]
    }
    if {$matched eq {}} {
      utl::error FLW 963 "pin group $group: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  if {[llength $names] != $count} {
    utl::error FLW 964 "pin group $group holds [llength $names] ports, the floorplan expects $count"
  }

  set track [expr {[[$tech findLayer $layer_name] getPitch] / double($dbu)}]
  set first [expr {round(($start + $pitch / 2.0) / $track) * $track}]
  set y     [expr {[$die yMin] / double($dbu) + 0.5}]
  for {set i 0} {$i < $count} {incr i} {
    place_pin -pin_name [lindex $names $i] -layer $layer_name -location [list [expr {$first + $i * $pitch}] $y] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    incr placed
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 965 "port [$bterm getName] lies in no pin window"
  }
}
puts "placed $placed ports in [llength $::floorplan(pins)] windows on the south edge"
