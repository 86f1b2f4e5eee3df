# ==============================================================================
# views_abstract.tcl  LEF abstract and netlists of the routed block
# ==============================================================================

source [file join [file dirname [info script]] views_load.tcl]

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

# The routed DEF gives every port USE SIGNAL, and only the nets that the tree
# builder took carry USE CLOCK. A port on such a net is written as a clock pin,
# so that the chip's router and tree builder treat it as one.
set clock_pins {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
    lappend clock_pins [$bterm getName]
  }
}
puts "clock pins: [lsort $clock_pins]"
if {![llength $clock_pins]} {
  error "no port is on a clock net"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer in use is blocked over the whole outline. The TopMetal1 blockage
# is cut back to the supply straps afterwards, so that the chip's vias from
# TopMetal2 land on pins and not inside an obstruction.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
