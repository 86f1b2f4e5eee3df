# ==============================================================================
# post_floorplan.tcl  Scan flops, history SRAM and pins of the channel
# ==============================================================================

source $::env(FLOORPLAN_DATA)

# Scan flops go in before the grid, which the swap cannot follow.
source [file join [file dirname [info script]] .. scan_swap.tcl]

# Every flop is made anew by the swap, which drops the exceptions bound to the
# old ones, so the constraints are read again.
read_sdc $::env(CONSTRAINTS_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# History SRAM, found by master
# ------------------------------------------------------------------------------

lassign $::floorplan(sram) master x y orient
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $master} {
    lappend found $inst
  }
}
if {[llength $found] != 1} {
  utl::error FLW 961 "found [llength $found] instances of $master, the channel has one"
}
set sram [lindex $found 0]
$sram setOrient $orient
$sram setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$sram setPlacementStatus FIRM
puts "placed [$sram getName] at $x $y $orient"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 962 "macro [$inst getName] has no place in the floorplan"
  }
}

# ------------------------------------------------------------------------------
# Keep-out round the SRAM
# ------------------------------------------------------------------------------

foreach box $::floorplan(blockages) {
  lassign $box x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

source [file join [file dirname [info script]] pins.tcl]
