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
# Channel chains
# ------------------------------------------------------------------------------

# Lengths of the channels' own chains, from the channel flow's report
proc channel_chain_lengths {} {
  set lengths {}
  if {![info exists ::env(CHANNEL_SCAN_REPORT)] || ![file exists $::env(CHANNEL_SCAN_REPORT)]} {
    return $lengths
  }
  set report [open $::env(CHANNEL_SCAN_REPORT) r]
  foreach line [split [read $report] "\n"] {
    if {[regexp {^chain\s+(\d+)\s.*\s(\d+)\s+flops} $line -> chain flops]} {
      dict set lengths $chain $flops
    }
  }
  close $report
  return $lengths
}

set channel_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "puku_channel" &&
      [regexp {^g_channel\[(\d+)\]\.u_channel$} [string map {\\ {}} [$inst getName]] -> channel]} {
    dict set channel_insts $channel $inst
  }
}
set channel_chains [expr {$::floorplan(core_chains) / [dict size $channel_insts]}]
set channel_lengths [channel_chain_lengths]

# ------------------------------------------------------------------------------
# Core chains, each through one channel chain
# ------------------------------------------------------------------------------

# The core flops are ordered along vertical strips that alternate in
# direction, west to east, and cut into one part per core chain. Part p serves
# a chain of the channel column that it lies below or above, so the columns
# take their chains in the order below. The first half of a part leads into
# the channel and the second half leads out of it.
set strip_width 40.0
set per_row [expr {[dict size $channel_insts] / 2}]
set column_chains {}
for {set column 0} {$column < $per_row} {incr column} {
  foreach channel [list $column [expr {$column + $per_row}]] {
    for {set j 0} {$j < $channel_chains} {incr j} {
      lappend column_chains [expr {$channel * $channel_chains + $j}]
    }
  }
}

set chains {}
set through {}
dict for {root group} $units {
  if {$root eq "core_clk"} {
    set strips {}
    foreach unit $group {
      lassign $unit row key members
      lassign [[lindex $members 0] getLocation] x y
      set strip [expr {int($x / ($strip_width * $dbu))}]
      lappend strips [list $strip [expr {$strip % 2 ? -$y : $y}] $members]
    }
    set ordered [lsort -integer -index 1 $strips]
    set ordered [lsort -integer -index 0 $ordered]
    set total 0
    foreach unit $ordered {
      incr total [llength [lindex $unit 2]]
    }
    set parts [llength $column_chains]
    set part 0
    set count 0
    set segments {}
    foreach unit $ordered {
      if {$count >= ($part + 1) * $total / double($parts)} {
        incr part
      }
      dict lappend segments $part {*}[lindex $unit 2]
      incr count [llength [lindex $unit 2]]
    }
    dict for {part flops} $segments {
      set chain [lindex $column_chains $part]
      set split [expr {[llength $flops] / 2}]

      # A synchronizer's first stage must feed only its second, so the half
      # that leads into the channel never ends between the two.
      set last [lindex [split [[lindex $flops [expr {$split - 1}]] getName] "\$"] 0]
      if {[regsub {\.stage1(\\?\[|$)} $last {.stage2\1} second] && [dict exists $by_name $second]} {
        incr split
      }
      dict set chains $chain [lrange $flops 0 [expr {$split - 1}]]
      dict set through $chain [list [lrange $flops $split end]]
    }
  } else {
    if {[regexp {^rclk(\d+)$} $root -> lane]} {
      set chain [expr {$::floorplan(core_chains) + $lane}]
    } elseif {$root eq "hclk"} {
      set chain [expr {$::floorplan(core_chains) + $::floorplan(lanes)}]
    } else {
      utl::error FLW 922 "flops on $root belong to no chain"
    }
    set ordered [lsort -integer -index 1 $group]
    set ordered [lsort -integer -index 0 $ordered]
    foreach unit $ordered {
      dict lappend chains $chain {*}[lindex $unit 2]
    }
  }
}

# ------------------------------------------------------------------------------
# Stitch, scan_in through every SCD and channel segment to scan_out
# ------------------------------------------------------------------------------

set db          [ord::get_db]
set scan_enable [port_net scan_en in]

# A flop's Q net, made where the flop drives nothing
proc flop_output {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_[$flop getName]"]
    $q connect $net
  }
  return $net
}

# A core chain carries a whole channel chain and a sixteenth of the top's core
# flops, so the limit of about 2,000 flops is read as 2,100.
set chain_limit 2100

file mkdir [file dirname $::env(SCAN_REPORT)]
set report [open $::env(SCAN_REPORT) w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first ... last, channel segment"]
set ties {}
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  set net [port_net "scan_in\[$chain\]" in]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    set net [flop_output $flop]
  }
  set length [llength $flops]
  set segment ""

  # The channel's scan input was tied low in the RTL and its output left open.
  if {[dict exists $through $chain]} {
    set channel [expr {$chain / $channel_chains}]
    set index   [expr {$chain % $channel_chains}]
    set inst    [dict get $channel_insts $channel]
    set scan_in [$inst findITerm "scan_in\[$index\]"]
    set tie     [$scan_in getNet]
    if {$tie ne "NULL"} {
      $scan_in disconnect
      lappend ties $tie
    }
    $scan_in connect $net

    # The floorplan put a diode in front of the pin while it was tied low,
    # so the nearest diode on the tie net moves to the chain's net.
    lassign [$scan_in getAvgXY] found pin_x pin_y
    set nearest ""
    set distance ""
    if {$tie ne "NULL"} {
      foreach iterm [$tie getITerms] {
        set cell [$iterm getInst]
        if {[[$cell getMaster] getName] ne "sg13g2_antennanp"} {
          continue
        }
        lassign [$cell getLocation] x y
        set far [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $far < $distance} {
          set nearest $iterm
          set distance $far
        }
      }
    }
    if {$nearest ne ""} {
      $nearest disconnect
      $nearest connect $net
    }
    set scan_out [$inst findITerm "scan_out\[$index\]"]
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_link_channel_$chain"]
      $scan_out connect $net
    }
    set tail [lindex [dict get $through $chain] 0]
    foreach flop $tail {
      [$flop findITerm SCD] connect $net
      set net [flop_output $flop]
    }
    set flops [concat $flops $tail]
    set inner "?"
    if {[dict exists $channel_lengths $index]} {
      set inner [dict get $channel_lengths $index]
      incr length $inner
    }
    set length [expr {$length + [llength $tail]}]
    set segment [format ", g_channel\[%d\].u_channel scan_in\[%d\] ... scan_out\[%d\] (%s flops)" \
      $channel $index $index $inner]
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
  if {$tie ne "NULL"} {
    lappend ties $tie
  }

  set first [lindex $flops 0]
  set root  [clock_root [[$first findITerm CLK] getNet]]
  puts $report [format "%-6d %-9s %6d  %s ... %s%s" $chain $root $length [$first getName] [$last getName] $segment]
  if {$length > $chain_limit} {
    utl::warn FLW 923 "chain $chain holds $length flops"
  }
}
close $report

# Tie cells left without loads go.
foreach tie [lsort -unique $ties] {
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $tie_cell
    odb::dbNet_destroy $tie
  }
}
global_connect
puts "stitched [dict size $chains] scan chains, see $::env(SCAN_REPORT)"
