# ==============================================================================
# scan_stitch.tcl  Two scan chains of the channel, stitched by place
# ==============================================================================

if {![info exists ::floorplan(scan_chains)]} {
  source $::env(FLOORPLAN_DATA)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# Rows of the serpentine that orders each leg
set row_height [expr {40.0 * $dbu}]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind the gates and buffers that drive a flop's clock pin
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*gcp*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Serpentine order of {x y inst} entries, rows upward or downward
proc serpentine {flops upward row_height} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set row [expr {int($y / $row_height)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $key $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# ------------------------------------------------------------------------------
# Scan flops, all on core_clk
# ------------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ne "core_clk"} {
    utl::error FLW 971 "[$inst getName] is clocked from '$root', not core_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst]
}

# ------------------------------------------------------------------------------
# Chains, one for each half of the channel
# ------------------------------------------------------------------------------

# Chain 0 takes the west half and chain 1 the east half. Each runs up its
# outer quarter and back down its inner quarter, so that both ends lie near
# the scan ports at the centre of the south edge.
set chains $::floorplan(scan_chains)
set by_x [lsort -integer -index 0 $flops]
set half [expr {[llength $by_x] / 2}]
set halves [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]]

set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $halves $chain]
  set quarter [expr {[llength $members] / 2}]
  if {$chain == 0} {
    set outer [lrange $members 0 [expr {$quarter - 1}]]
    set inner [lrange $members $quarter end]
  } else {
    set inner [lrange $members 0 [expr {$quarter - 1}]]
    set outer [lrange $members $quarter end]
  }
  lappend order [concat [serpentine $outer 1 $row_height] [serpentine $inner 0 $row_height]]
}

# ------------------------------------------------------------------------------
# Stitch, scan_in through every SCD to scan_out
# ------------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]

file mkdir [file dirname $::env(SCAN_REPORT)]
set report [open $::env(SCAN_REPORT) w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $order $chain]

  # A chain must not end on the first stage of a synchronizer.
  set last [lindex $members end]
  if {[regexp {\.stage1(\\?\[|$)} [$last getName]]} {
    utl::error FLW 972 "chain $chain ends on synchronizer stage [$last getName]"
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach flop $members {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $q connect $net
    }
  }

  # Functional mode holds each scan output low, as the RTL ties it.
  set gate  [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie [$out_port getNet]
  $out_port disconnect
  $out_port connect $gated
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }

  puts $report "chain $chain  scan_in\[$chain\] -> scan_out\[$chain\]  [llength $members] flops, first to last"
  set position 0
  foreach flop $members {
    incr position
    puts $report [format "%6d  %s" $position [$flop getName]]
  }
  puts $report ""
  puts "chain $chain: [llength $members] flops from [[lindex $members 0] getName] to [$last getName]"
}
close $report
global_connect
