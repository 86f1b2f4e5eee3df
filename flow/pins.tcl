# ==============================================================================
# pins.tcl  Port places by edge window
# ==============================================================================

if {![info exists ::floorplan(pins)]} {
  source $::env(FLOORPLAN_DATA)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set tech  [[ord::get_db] getTech]

# ------------------------------------------------------------------------------
# Windows
# ------------------------------------------------------------------------------

# Sides run north to south and the window west to east, buses from bit 0 in
# the window and from the top bit on the sides. A location is the pin's centre,
# half its 1 um length inside the die.
set placed 0
foreach entry $::floorplan(pins) {
  lassign $entry group edge layer_name start end pitch count patterns
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_name $port]
    }
    if {$edge eq "south"} {
      set matched [lsort -dictionary $matched]
    } else {
      set matched [lsort -dictionary -decreasing $matched]
    }
    if {$matched eq {}} {
      utl::error FLW 903 "pin group $group: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  if {[llength $names] != $count} {
    utl::error FLW 904 "pin group $group holds [llength $names] ports, the floorplan expects $count"
  }

  set layer [$tech findLayer $layer_name]
  set track [expr {[$layer getPitch] / double($dbu)}]
  set span  [expr {($count - 1) * $pitch}]
  set first [expr {round((($start + $end - $span) / 2.0) / $track) * $track}]
  if {$edge eq "south"} {
    set size {0.2 1.0}
  } else {
    set size {1.0 0.2}
  }

  # A pitch that is no whole number of tracks puts each pin on its nearest one.
  for {set i 0} {$i < $count} {incr i} {
    set name [lindex $names $i]
    set along [expr {round(($edge eq "south" ? $first + $i * $pitch : $first + $span - $i * $pitch) / $track) * $track}]
    switch $edge {
      west  { set location [list [expr {[$die xMin] / double($dbu) + 0.5}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu) - 0.5}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu) + 0.5}]] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr placed
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 905 "port [$bterm getName] lies in no pin window"
  }
}
puts "placed $placed ports in [llength $::floorplan(pins)] windows"
