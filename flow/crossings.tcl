# ==============================================================================
# crossings.tcl  Band crossing nets counted on the global routes
# ==============================================================================

if {![info exists ::floorplan(band)]} {
  source $::env(FLOORPLAN_DATA)
}

# A net crosses a cut when its route guides in the band lie on both sides of
# the cut. Guides of a stripe that only runs up or down across the cut, such
# as a tap bus to a column, do not count. Each net is named after the channel
# port that it meets, so the counts come out by interface.
proc band_crossings {report} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $::floorplan(band) band_low band_high
  set low  [expr {round($band_low * $dbu)}]
  set high [expr {round($band_high * $dbu)}]

  set cuts [list centreline [expr {round($::floorplan(centre_x) * $dbu)}]]
  foreach macro $::floorplan(macros) {
    lassign $macro role unit master x y orient
    if {$role eq "bins"} {
      set width [[[ord::get_db] findMaster $master] getWidth]
      lappend cuts "$unit pair" [expr {round($x * $dbu) + $width / 2}]
    }
  }

  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    set kind other
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "puku_channel"} {
        set kind [lindex [split [[$iterm getMTerm] getName] _] 0]
      }
    }
    foreach {cut x} $cuts {
      set west 0
      set east 0
      foreach guide $guides {
        set box [$guide getBox]
        if {[$box yMax] <= $low || [$box yMin] >= $high} {
          continue
        }
        if {[$box xMax] <= $x} {
          set west 1
        } elseif {[$box xMin] >= $x} {
          set east 1
        }
      }
      if {$west && $east} {
        dict incr counts "$cut,$kind"
        dict incr counts "$cut,all"
      }
    }
  }

  set handle [open $report w]
  puts $handle [format "band %.2f to %.2f um, %.2f um" $band_low $band_high [expr {$band_high - $band_low}]]
  foreach {cut x} $cuts {
    set line [format "%-18s x %9.2f um  %5d nets" $cut [expr {$x / double($dbu)}] \
      [expr {[dict exists $counts "$cut,all"] ? [dict get $counts "$cut,all"] : 0}]]
    foreach kind {in reg irq tap ta other} {
      if {[dict exists $counts "$cut,$kind"]} {
        append line [format "  %s %d" $kind [dict get $counts "$cut,$kind"]]
      }
    }
    puts $handle $line
  }
  close $handle
  puts "band crossings written to $report"
}
