# ==============================================================================
# post_cts.tcl  Constraints on the built tree, then timing repair
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] region_buffers.tcl]
source [file join [file dirname [info script]] channel_clocks.tcl]
source [file join [file dirname [info script]] top_clocks.tcl]
source [file join [file dirname [info script]] corner_rc.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tree checks
# ------------------------------------------------------------------------------

# Every clock gate must drive its registers through buffers, because
# sg13g2_slgcp_1 alone reaches the clock slew limit near 34 fF.
set gates 0
foreach inst [$block getInsts] {
  if {![string match "*gcp*" [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
      utl::error FLW 941 "clock gate [$inst getName] drives [[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName]) without a buffer"
    }
  }
}
puts "all $gates clock gates drive buffers only"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# The chains are stitched after the port buffers of placement, and repair can
# take a port buffer out again or hang a far repair buffer on the port, so a
# port can meet logic directly or through a long wire, which breaks the
# antenna rule where nothing but a gate loads it. Each such port gets a
# buffer of its own at its pin, and the port's net is then held against
# repair, which otherwise hangs loads on it again.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  set clock_ports {core_clk hclk rclk0 rclk1 rclk2 rclk3}
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || $net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set pin  [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set bare 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]] ||
          abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
        set bare 1
      }
    }
    if {$bare} {
      if {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
          -buffer_name port_input -net_name port_input]
      } else {
        set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
          -buffer_name port_output -net_name port_output]
      }
      set core [$block getCoreArea]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
      set inst [$block findInst [get_name $buffer]]
      $inst setLocation $x $y
      foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          $region addInst $inst
        }
      }
      lappend buffers [get_name $buffer]
    }
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
  if {[llength $buffers] > 0} {
    set_dont_touch $buffers
  }
  detailed_placement
  puts "buffered [llength $buffers] ports that met logic directly"
}

# The lane trees' buffers join their fences before the first legalization here.
join_region_buffers
buffer_bare_ports

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

# The lane trees are small enough that the builder hangs every leaf buffer on
# the port's own net, past the library's fanout limit of 8. Such a root is
# split into groups of neighbouring loads, each behind a buffer of its own, so
# every branch gains the same stage.
set fanout_limit 8
foreach port {core_clk hclk rclk0 rclk1 rclk2 rclk3} {
  set net   [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  if {$groups > $fanout_limit} {
    utl::error FLW 942 "clock root $port has [llength $loads] loads"
  }
  set size  [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lappend pins [get_pins [lindex $load 1]]
    }
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
      -buffer_name ${port}_root -net_name ${port}_root
  }
  puts "clock root $port split into $groups groups of at most $size loads"
}

# ------------------------------------------------------------------------------
# Clock port buffers
# ------------------------------------------------------------------------------

# Each lane clock pin drove about 750 um of wire to the root of its tree, with
# no cell between, and the top's timing model can only lump such a wire into
# the port's arcs (up to 47 ps off at the slow corner). A clock port with more
# than one load, or with a load beyond the reach, gets a buffer at its pin, so
# the port sees one input pin on a short wire.
set reach [expr {50 * $dbu}]
set port_buffers {}
foreach port {core_clk hclk rclk0 rclk1 rclk2 rclk3} {
  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set pin   [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set far 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $reach} {
      set far 1
    }
  }
  if {[llength [$net getITerms]] == 1 && !$far} {
    continue
  }
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu) / double($dbu)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $dbu) / double($dbu)}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
    -buffer_name ${port}_port -net_name ${port}_pin]
  lappend port_buffers [get_name $buffer]

  # The lane pins face their lane's fence, which legalization would push the
  # buffer out of, back to the tree's root 700 um away.
  set inst [$block findInst [get_name $buffer]]
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
      $region addInst $inst
    }
  }
  puts [format "clock port %s buffered at %.1f %.1f um" $port $x $y]
}
if {[llength $port_buffers] > 0} {
  set_dont_touch $port_buffers
}
raise_early_sinks 0.40
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again with propagated clocks.
# scan_en is left free, so that the scan paths get hold repair too.
set ::clock_tree_built 1
set ::flow_scan_free 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Setup and hold repair at both corners
# ------------------------------------------------------------------------------

repair_timing_helper
join_region_buffers
detailed_placement
buffer_bare_ports

# Repair and legalization move the channel clock pins by up to 0.1 ns, so
# the pins are centred after them. The hold that this costs is repaired on
# the global routes.
centre_channel_clocks -placement
detailed_placement
estimate_parasitics -placement

stage_report cts
