# ==============================================================================
# channel_outputs.tcl  A buffer in front of every channel output pin
# ==============================================================================

if {![info exists ::floorplan(halo)]} {
  source $::env(FLOORPLAN_DATA)
}

# A channel's output leaves through its own small port buffer, which on a
# register response net across the band reached 0.77 ns of slew, 2.45 ns
# after the channel's clock pin. Every output net therefore gets a buffer of
# the top in the first free row in front of its pin, just outside the
# keep-out, and the buffer is held so that repair drives the net behind it
# but never takes it out.
set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set halo       [expr {round($::floorplan(halo) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "puku_channel"} {
    continue
  }
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y < $centre_y} {
      set y [expr {[$box yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$box yMax] + $halo}]
    }
    set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name channel_output -net_name channel_output]
    lappend buffers [get_full_name $buffer]
  }
}
if {[llength $buffers] > 0} {
  set_dont_touch $buffers
}
puts "buffered [llength $buffers] channel output pins"
