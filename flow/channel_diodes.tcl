# ==============================================================================
# channel_diodes.tcl  Antenna diodes at the channels' input pins
# ==============================================================================

# Sign-off counts a channel's input gate and the wire inside the channel from
# its abstract, which the router's own check reads as safe, and the first
# layouts broke the rule on reg_addr and reg_wdata by up to 14%. A diode in
# the band 22 um off did not help, because the router joined it above the
# layer that broke the rule. Each input pin therefore gets a diode in the
# second row in front of the channel's edge, straight in front of the pin,
# which the keep-out leaves open. The diodes go in with the floorplan and are fixed, so
# placement works round them.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set site_width [[$diode getSite] getWidth]
set diode_width [$diode getWidth]

proc row_at {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return ""
}

set gap_fill [[ord::get_db] findMaster sg13g2_fill_1]
set fill_count 0
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "puku_channel"} {
    continue
  }
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend pins [list $x $y $net]
  }

  set last_end [[$inst getBBox] xMin]
  set row_y ""
  foreach pin [lsort -integer -index 0 $pins] {
    lassign $pin x y net
    if {$y < $centre_y} {
      set row_y [expr {[$box yMin] - 2 * [$diode getHeight]}]
    } else {
      set row_y [expr {[$box yMax] + [$diode getHeight]}]
    }
    set row [row_at $block $row_y]
    if {$row eq ""} {
      utl::error FLW 971 "no row in front of [$inst getName] at y [expr {$row_y / 1000.0}] um"
    }
    set origin [[$row getBBox] xMin]
    set place [expr {$origin + int(($x - $diode_width / 2 - $origin) / $site_width) * $site_width}]
    set place [expr {max($place, $last_end)}]

    # A diode's NWell reaches past its outline, so a gap of one or two sites
    # between diodes leaves an NWell notch under 0.62 um (rule NW.b). Such a
    # gap gets fill cells, whose NWell joins the two, and a wider one stays
    # blocked.
    set gap [expr {$place - $last_end}]
    if {$gap > 0 && $gap < 3 * $site_width} {
      for {set fill_x $last_end} {$fill_x < $place} {incr fill_x $site_width} {
        set fill [odb::dbInst_create $block $gap_fill "channel_diode_fill_$fill_count"]
        $fill setOrient [$row getOrient]
        $fill setLocation $fill_x $row_y
        $fill setPlacementStatus FIRM
        incr fill_count
      }
    } elseif {$gap > 0} {
      odb::dbBlockage_create $block $last_end $row_y $place [expr {$row_y + [$diode getHeight]}]
    }
    set last_end [expr {$place + $diode_width}]

    set cell [odb::dbInst_create $block $diode "channel_diode_$count"]
    [$cell findITerm A] connect $net
    $cell setOrient [$row getOrient]
    $cell setLocation $place $row_y
    $cell setPlacementStatus FIRM
    incr count
  }

  # The rest of the diode row is blocked like the keep-out round it.
  if {$row_y ne "" && $last_end < [$box xMax]} {
    odb::dbBlockage_create $block $last_end $row_y [$box xMax] [expr {$row_y + [$diode getHeight]}]
  }
}

puts "placed $count antenna diodes at the channels' input pins, with $fill_count fill cells between them"
