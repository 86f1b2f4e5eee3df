# ==============================================================================
# post_cts.tcl  Constraints on the built tree, then timing repair
# ==============================================================================

source [file join [file dirname [info script]] stage_report.tcl]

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
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match "sg13g2_buf_*" [[$load getMaster] getName]]} {
      utl::error FLW 981 "clock gate [$inst getName] drives [$load getName] without a buffer"
    }
  }
}
puts "all $gates clock gates drive buffers only"

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# The builder can hang more than 8 leaf buffers on the port's own net, past
# the library's fanout limit. The root is then split into groups of
# neighbouring loads, each behind a buffer of its own, so every branch gains
# the same stage.
set fanout_limit 8
set net   [[$block findBTerm core_clk] getNet]
set loads {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  lappend loads [list $x "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
if {[llength $loads] > $fanout_limit} {
  set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
  set size   [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads  [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set pins {}
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      lappend pins [get_pins [lindex $load 1]]
    }
    insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name core_clk_root -net_name core_clk_root
  }
  detailed_placement
  puts "clock root split into $groups groups of at most $size loads"
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# A port whose loads are not all buffers near its pin gets a buffer of its own
# at the pin, so that no long wire ends on a gate alone and breaks the antenna
# rule. The port's net is then held, since repair would hang loads on it again.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {100 * $dbu}]
  set core  [$block getCoreArea]
  set buffers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk" || $net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set pin   [$bterm getBBox]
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
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 10 * $dbu)}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 10 * $dbu)}]
      [$block findInst [get_name $buffer]] setLocation $x $y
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

buffer_bare_ports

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
detailed_placement
buffer_bare_ports
estimate_parasitics -placement

stage_report cts
