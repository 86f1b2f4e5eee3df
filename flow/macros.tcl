# ==============================================================================
# macros.tcl  Channel and SRAM places, keep-outs and fences
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Channels and SRAMs, found by master and the unit that holds them
# ------------------------------------------------------------------------------

foreach entry $::floorplan(macros) {
  lassign $entry role unit master x y orient
  set found {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string first "$unit." $name] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "$role macro of $unit: found [llength $found] instances of $master"
  }
  set inst [lindex $found 0]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts "placed $role [$inst getName] at $x $y $orient"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 902 "macro [$inst getName] has no place in the floorplan"
  }
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

foreach box $::floorplan(blockages) {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# ------------------------------------------------------------------------------
# Lane fences, reset synchronizer and reset branches
# ------------------------------------------------------------------------------

# A reset synchronizer or branch ends in a test multiplexer that synthesis
# names freely. It is found as a gate on the output of the unit's flops.
proc reset_gates {unit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string first "$unit." [string map {\\ {}} [$inst getName]]] != 0 || ![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [$load getInst]
        if {[$load isInputSignal] && ![[$other getMaster] isSequential] && ![[$other getMaster] isBlock]} {
          lappend gates [$other getName]
        }
      }
    }
  }
  return [lsort -unique $gates]
}

foreach entry $::floorplan(regions) {
  lassign $entry name unit box
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first "$unit." [string map {\\ {}} [$inst getName]]] == 0} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    utl::error FLW 906 "fence $name holds no cell of $unit"
  }

  # Gates named by synthesis, which go to the unit whose registers they feed.
  # Buffers among them may have been taken out again before this step.
  set gates 0
  set named $::floorplan(gates,$name)
  if {[string match "reset*" $name]} {
    lappend named {*}[reset_gates $unit]
  }
  foreach gate $named {
    set inst [$block findInst $gate]
    if {$inst ne "NULL"} {
      $region addInst $inst
      incr gates
    }
  }
  puts "fenced $members cells of $unit and $gates of its gates in $box"
}
