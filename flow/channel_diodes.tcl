# ==============================================================================
# channel_diodes.tcl  Antenna diodes at the channels' input pins
# ==============================================================================

if {![info exists ::floorplan(halo)]} {
  source $::env(FLOORPLAN_DATA)
}

# Sign-off counts a channel's input gate and the wire inside the channel
# from its abstract, which the router's repair reads as safe, and the first
# layout broke the rule on reg_addr and reg_wdata at up to 1.06 times the
# limit. Each input pin therefore gets a diode of its own in the band, just
# clear of the channel's keep-out, before global routing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set reach [expr {round(($::floorplan(halo) + 2.0) * $dbu)}]

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "puku_channel"} {
    continue
  }
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y < $centre_y} {
      set y [expr {[$box yMin] - $reach - [$diode getHeight]}]
    } else {
      set y [expr {[$box yMax] + $reach}]
    }
    set cell [odb::dbInst_create $block $diode "channel_diode_$count"]
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    incr count
  }
}

detailed_placement
global_connect
puts "placed $count antenna diodes at the channels' input pins"
