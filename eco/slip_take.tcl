# ==============================================================================
# slip_take.tcl  Write strobe holds off the slip take, on the routed layout
# ==============================================================================

# Each channel's first slip stage register takes stop-and-take from one gate.
# A nor2b between that gate and the register adds the write strobe, which is
# the enable of the slip offset register's clock gate:
#   stage_q[1].D = !slip_write & (!stop & take)
set db    [ord::get_db]
set block [ord::get_db_block]
set gate_master [$db findMaster sg13g2_nor2b_1]
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set fill_masters {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
  lappend fill_masters [$db findMaster $name]
}

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------

set stage_pattern {^g_channel\\?\[([0-9]+)\\?\]\.u_channel\.u_slip\.stage_q\\?\[1\\?\]}
set write_pattern {^g_channel\\?\[([0-9]+)\\?\]\.u_channel\.u_regs\.u_slip_chip\.u_gate\.u_cell$}
set stage_regs   [dict create]
set write_gates  [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $stage_pattern $name -> channel]} {
    dict lappend stage_regs $channel $inst
  } elseif {[regexp $write_pattern $name -> channel]} {
    dict lappend write_gates $channel $inst
  }
}
set channels [lsort -integer [dict keys $stage_regs]]
if {[llength $channels] == 0 || [lsort -integer [dict keys $write_gates]] ne $channels} {
  utl::error FLW 961 "slip registers in channels {$channels}, offset clock gates in {[dict keys $write_gates]}"
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Filler cells that abut in one row, as lists of {x inst}, within a window
# around a point. Only fillers in the register's own fence region count.
proc filler_runs {block x y half_width half_height region} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    lassign [$inst getLocation] fill_x fill_y
    if {abs($fill_x - $x) > $half_width || abs($fill_y - $y) > $half_height} {
      continue
    }
    if {[$inst getRegion] ne $region && !($region eq "NULL" && [$inst getRegion] eq "NULL")} {
      continue
    }
    dict lappend rows $fill_y [list $fill_x $inst]
  }
  set runs {}
  dict for {row_y fillers} $rows {
    set run {}
    set run_end ""
    foreach entry [lsort -integer -index 0 $fillers] {
      lassign $entry fill_x inst
      if {$run_end ne "" && $fill_x != $run_end} {
        lappend runs $run
        set run {}
      }
      lappend run $entry
      set run_end [expr {$fill_x + [[$inst getMaster] getWidth]}]
    }
    lappend runs $run
  }
  return $runs
}

# Metal1 and Metal2 shapes of nets other than the ones given, within a window.
# A gate placed under such a wire would make the router move that net.
proc lower_shapes {block x y half_width half_height skipped} {
  set shapes {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [lsearch -exact $skipped [$net getName]] >= 0} {
      continue
    }
    set box [$wire getBBox]
    if {$box eq "NULL" || [$box xMax] < $x - $half_width || [$box xMin] > $x + $half_width ||
        [$box yMax] < $y - $half_height || [$box yMin] > $y + $half_height} {
      continue
    }
    set shapes_of_net [odb::dbWireShapeItr]
    $shapes_of_net begin $wire
    while {[$shapes_of_net next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] in {Metal1 Metal2}} {
        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

proc overlaps_any {shapes x_min y_min x_max y_max} {
  foreach shape $shapes {
    lassign $shape shape_x_min shape_y_min shape_x_max shape_y_max
    if {$shape_x_max > $x_min && $shape_x_min < $x_max && $shape_y_max > $y_min && $shape_y_min < $y_max} {
      return 1
    }
  }
  return 0
}

proc in_region {region x y width height} {
  if {$region eq "NULL"} {
    return 1
  }
  foreach box [$region getBoundaries] {
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= [$box yMin] && $y + $height <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

global_route -start_incremental

set rerouted {}
set removed  {}
set added    {}
foreach channel $channels {
  set stage_reg [lindex [dict get $stage_regs $channel] 0]
  set write_net [[[lindex [dict get $write_gates $channel] 0] findITerm GATE] getNet]
  set data_pin  [$stage_reg findITerm D]
  set take_net  [$data_pin getNet]
  set region    [$stage_reg getRegion]

  # Nearest filler run, measured from the register, that holds the gate and
  # lies under no other net's lower wires
  lassign [$stage_reg getLocation] reg_x reg_y
  set skipped [list [$take_net getName] [$write_net getName]]
  set obstacles [lower_shapes $block $reg_x $reg_y 70000 30000 $skipped]
  set best ""
  set best_distance ""
  foreach run [filler_runs $block $reg_x $reg_y 60000 20000 $region] {
    for {set first 0} {$first < [llength $run]} {incr first} {
      set covered 0
      set last $first
      while {$last < [llength $run] && $covered < [$gate_master getWidth]} {
        set covered [expr {$covered + [[[lindex $run $last 1] getMaster] getWidth]}]
        incr last
      }
      if {$covered < [$gate_master getWidth]} {
        break
      }
      lassign [lindex $run $first] run_x first_inst
      set run_y [lindex [$first_inst getLocation] 1]
      if {![in_region $region $run_x $run_y [$gate_master getWidth] [$gate_master getHeight]]} {
        continue
      }
      if {[overlaps_any $obstacles $run_x $run_y [expr {$run_x + [$gate_master getWidth]}] \
           [expr {$run_y + [$gate_master getHeight]}]]} {
        continue
      }
      set distance [expr {abs($run_x - $reg_x) + abs($run_y - $reg_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [lrange $run $first [expr {$last - 1}]]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 962 "no free sites for the slip take gate of channel $channel"
  }

  # Fillers give way to the gate, and smaller fillers close the gap after it.
  lassign [lindex $best 0] gate_x first_inst
  set gate_y [lindex [$first_inst getLocation] 1]
  set orient [$first_inst getOrient]
  set span 0
  foreach entry $best {
    set inst [lindex $entry 1]
    set span [expr {$span + [[$inst getMaster] getWidth]}]
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }

  set gate [odb::dbInst_create $block $gate_master "eco1_take_gate_$channel"]
  $gate setOrient $orient
  $gate setLocation $gate_x $gate_y
  $gate setPlacementStatus PLACED
  if {$region ne "NULL"} {
    $region addInst $gate
  }
  lappend added [$gate getName]

  set gap_x [expr {$gate_x + [$gate_master getWidth]}]
  set gap   [expr {$span - [$gate_master getWidth]}]
  set piece 0
  foreach fill_master $fill_masters {
    while {$gap >= [$fill_master getWidth]} {
      set fill [odb::dbInst_create $block $fill_master "eco1_fill_${channel}_$piece"]
      $fill setOrient $orient
      $fill setLocation $gap_x $gate_y
      $fill setPlacementStatus PLACED
      lappend added [$fill getName]
      set gap_x [expr {$gap_x + [$fill_master getWidth]}]
      set gap   [expr {$gap - [$fill_master getWidth]}]
      incr piece
    }
  }

  # Take, write strobe and gated take
  set gated_net [odb::dbNet_create $block "eco1_gated_take_$channel"]
  $data_pin disconnect
  [$gate findITerm B_N] connect $take_net
  [$gate findITerm A] connect $write_net
  [$gate findITerm Y] connect $gated_net
  $data_pin connect $gated_net
  lappend rerouted [$take_net getName] [$write_net getName] [$gated_net getName]

  puts [format "channel %s: %s at (%.2f, %.2f) um, %.1f um from %s, take %s, write %s" $channel \
    [$gate getName] [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] [expr {$best_distance / 1000.0}] \
    [$stage_reg getName] [$take_net getName] [$write_net getName]]
}
global_connect

# ------------------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------------------

foreach name $rerouted {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
check_placement -verbose

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 963 "the ECO leaves unrouted nets"
}

puts "slip take ECO: [llength $channels] gates, cells added [llength $added], fillers removed [llength $removed],\
  nets rerouted [llength $rerouted]"
puts "fillers removed: $removed"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
