# ==============================================================================
# region_buffers.tcl  Buffers join the fence of the cells they serve
# ==============================================================================

# Buffers that placement, the tree builder and repair add belong to no fence,
# so legalization pushes them out to the fence edge, where every net to them
# crosses it twice. A buffer, inverter or delay cell whose loads are all cells
# of one fence joins that fence. Its driver does not count, so the leaves of a
# tree join first and the branch above joins once all its leaves have.
proc join_region_buffers {} {
  set block [ord::get_db_block]

  # A port's own buffer stays at its pin, so that the port's wire stays short.
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || ![regexp {^sg13g2_(buf|dlygate|inv)_} [[$inst getMaster] getName]]} {
      continue
    }
    set at_port 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
        set at_port 1
      }
    }
    if {!$at_port} {
      lappend candidates $inst
    }
  }

  set joined {}
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach inst $candidates {
      set found ""
      set outside 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          set outside 1
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set region [[$load getInst] getRegion]
          if {$region eq "NULL" || ($found ne "" && $found ne $region)} {
            set outside 1
          }
          set found $region
        }
      }
      if {$found ne "" && $found ne "NULL" && !$outside} {
        $found addInst $inst
        lappend joined $inst
        set changed 1
      } else {
        lappend still $inst
      }
    }
    set candidates $still
  }

  # A joined cell starts from the middle of its loads, so that
  # legalization puts it among them rather than at the fence edge.
  foreach inst $joined {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal]} {
          lassign [[$other getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  puts "joined [llength $joined] buffers to their fences"
  return [llength $joined]
}
