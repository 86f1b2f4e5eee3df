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

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# Fill cells have no signal pin and stay out of both netlists.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $physical $name] || [info exists signal($name)]} {
    continue
  }
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals} {
    set signal($name) 1
  } else {
    dict set physical $name 1
  }
}
puts "physical cells left out of the netlists: [lsort [dict keys $physical]]"

write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] $::env(VIEWS_PG_NETLIST)
