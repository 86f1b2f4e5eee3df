# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

if {![info exists ::floorplan(core_chains)]} {
  source $::env(FLOORPLAN_DATA)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Rows of the serpentine that orders each chain
set row_height 40.0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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

# The net that a port really drives or is driven from, past its port buffer
proc port_net {name direction} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  if {$direction eq "in"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
        return [[$inst findITerm X] getNet]
      }
    }
    return $net
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return [$block findBTerm $name]
}

# ------------------------------------------------------------------------------
# Flops by clock domain, synchronizer stages kept in pairs
# ------------------------------------------------------------------------------

set by_name {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    dict set by_name [lindex [split [$inst getName] "\$"] 0] $inst
  }
}

# A synchronizer stage is a register named stage1 or stage2 itself, not one
# whose name only begins so.
set units {}
dict for {name inst} $by_name {
  if {[regsub {\.stage2(\\?\[|$)} $name {.stage1\1} first] && [dict exists $by_name $first]} {
    continue
  }
  set members [list $inst]
  if {[regsub {\.stage1(\\?\[|$)} $name {.stage2\1} second] && [dict exists $by_name $second]} {
    lappend members [dict get $by_name $second]
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    utl::error FLW 921 "no clock port found for [$inst getName]"
  }
  lassign [$inst getLocation] x y
  set row [expr {int($y / ($row_height * $dbu))}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend units $root [list $row $key $members]
}

# ------------------------------------------------------------------------------
# Chains, core_clk split into equal parts of one serpentine
# ------------------------------------------------------------------------------

set chains {}
dict for {root group} $units {
  # lsort is stable, so the row sort keeps the serpentine order inside each row.
  set ordered [lsort -integer -index 1 $group]
  set ordered [lsort -integer -index 0 $ordered]
  if {$root eq "core_clk"} {
    set total 0
    foreach unit $ordered {
      incr total [llength [lindex $unit 2]]
    }
    set parts $::floorplan(core_chains)
    set chain 0
    set count 0
    foreach unit $ordered {
      if {$count >= ($chain + 1) * $total / double($parts)} {
        incr chain
      }
      dict lappend chains $chain {*}[lindex $unit 2]
      incr count [llength [lindex $unit 2]]
    }
  } else {
    if {[regexp {^rclk(\d+)$} $root -> lane]} {
      set chain [expr {$::floorplan(core_chains) + $lane}]
    } elseif {$root eq "hclk"} {
      set chain [expr {$::floorplan(core_chains) + $::floorplan(lanes)}]
    } else {
      utl::error FLW 922 "flops on $root belong to no chain"
    }
    foreach unit $ordered {
      dict lappend chains $chain {*}[lindex $unit 2]
    }
  }
}

# ------------------------------------------------------------------------------
# Stitch, scan_in through every SCD to scan_out
# ------------------------------------------------------------------------------

set db          [ord::get_db]
set scan_enable [port_net scan_en in]

file mkdir [file dirname $::env(SCAN_REPORT)]
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last"]
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set net [port_net "scan_in\[$chain\]" in]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set q [$flop findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $q connect $net
    }
  }

  # Functional mode holds each scan output low, as the RTL ties it, so a chain
  # that ends on a register without a reset shows no unknown at its port.
  set last  [lindex $flops end]
  set gate  [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated
  $gate setLocation {*}[$last getLocation]
  $gate setPlacementStatus PLACED

  set sink [port_net "scan_out\[$chain\]" out]
  set tie [$sink getNet]
  $sink disconnect
  $sink connect $gated
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }

  set first [lindex $flops 0]
  set root  [clock_root [[$first findITerm CLK] getNet]]
  puts $report [format "%-6d %-9s %6d  %s ... %s" $chain $root [llength $flops] [$first getName] [$last getName]]
  if {[llength $flops] > 2000} {
    utl::warn FLW 923 "chain $chain holds [llength $flops] flops"
  }
}
close $report
global_connect
puts "stitched [dict size $chains] scan chains, see $::env(SCAN_REPORT)"
