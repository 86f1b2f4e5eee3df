# ==============================================================================
# reset_star.tcl  Core reset from the synchronizer to its branches
# ==============================================================================

# The synchronized core reset loads only the branch registers, which stand
# in fences at their own units along the band. Left to repair, its net became
# a chain of small buffers, 15 to 17 stages and 3.5 ns to the far ends. The net
# is built here instead from a root buffer at the synchronizer and two
# spokes on each side, one among the nearer branches and one among the far
# ones, and then held against repair.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set star_cell sg13g2_buf_16

proc branch_net {} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match {g_channel_reset\[0\].u_branch.*} $name] && [[$inst getMaster] isSequential]} {
      return [[$inst findITerm RESET_B] getNet]
    }
  }
  utl::error FLW 981 "no reset branch register of channel 0"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Buffers that placement already put on the net come out first.
set net [branch_net]
while {[string match "sg13g2_buf_*" [[[driver_of $net] getMaster] getName]]} {
  set net [[[driver_of $net] findITerm A] getNet]
}
set buffers {}
set pending [list $net]
while {[llength $pending] > 0} {
  set next [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$next getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend buffers [$inst getName]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}
# remove_buffers without an instance would take out every buffer.
if {[llength $buffers] > 0} {
  set cells [get_cells $buffers]
  if {[llength $cells] != [llength $buffers]} {
    utl::error FLW 982 "found [llength $cells] of [llength $buffers] buffers on the core reset"
  }
  remove_buffers $cells
}
set net [branch_net]

set driver ""
set loads {}
foreach iterm [$net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {[$iterm isOutputSignal]} {
    set driver [list $x $y]
  } else {
    lappend loads [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
lassign $driver root_x root_y
set root_x [expr {$root_x / double($dbu)}]
set root_y [expr {$root_y / double($dbu)}]

proc group_place {group} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $group {
    set sum_x [expr {$sum_x + [lindex $load 0]}]
    set sum_y [expr {$sum_y + [lindex $load 1]}]
  }
  return [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

proc pins_of {group} {
  set pins {}
  foreach load $group {
    lappend pins [get_pins [lindex $load 2]]
  }
  return $pins
}

# ------------------------------------------------------------------------------
# Root at the synchronizer
# ------------------------------------------------------------------------------

set root [insert_buffer -net [$net getName] -buffer_cell $star_cell -location [list $root_x $root_y] \
  -buffer_name reset_root -net_name reset_star]
set held [list [get_full_name $root]]

# ------------------------------------------------------------------------------
# Spokes west and east
# ------------------------------------------------------------------------------

# Branches within a fifth of the side's reach stay on the root. Of the rest,
# those beyond three fifths of the reach hang on the far spoke, which the
# near spoke drives. Every driver keeps within the fanout limit of 8.
foreach side {west east} {
  set reach 0.0
  foreach load $loads {
    set dx [expr {[lindex $load 0] - $root_x}]
    if {($side eq "west" && $dx < 0) || ($side eq "east" && $dx >= 0)} {
      set reach [expr {max($reach, abs($dx))}]
    }
  }
  set near {}
  set far {}
  foreach load $loads {
    set dx [expr {[lindex $load 0] - $root_x}]
    if {($side eq "west" && $dx >= 0) || ($side eq "east" && $dx < 0) || abs($dx) < $reach / 5.0} {
      continue
    }
    if {abs($dx) > 0.6 * $reach} {
      lappend far $load
    } else {
      lappend near $load
    }
  }
  set near_pins [pins_of $near]
  if {[llength $far] > 0} {
    set spoke [insert_buffer -load_pins [pins_of $far] -buffer_cell $star_cell -location [group_place $far] \
      -buffer_name reset_${side}_far -net_name reset_${side}_far]
    lappend held [get_full_name $spoke]
    lappend near_pins [get_pins [get_full_name $spoke]/A]
  }
  if {[llength $near] > 0} {
    set spoke [insert_buffer -load_pins $near_pins -buffer_cell $star_cell -location [group_place $near] \
      -buffer_name reset_${side}_near -net_name reset_${side}_near]
    lappend held [get_full_name $spoke]
  }
  puts "reset star $side: [llength $near] near and [llength $far] far loads, reach [format %.0f $reach] um"
}

set_dont_touch $held
foreach name $held {
  set_dont_touch [get_nets -of_objects [get_pins $name/X]]
}
set_dont_touch [get_nets [$net getName]]
puts "reset star of [llength $loads] loads from [$net getName] through [llength $held] buffers"
