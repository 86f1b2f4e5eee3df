# ==============================================================================
# model.tcl  Port timing of the delivered timing model
# ==============================================================================

source [file join [file dirname [info script]] ports.tcl]

read_liberty $::env(CHECK_CELL_LIBERTY)
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design views_top

# ------------------------------------------------------------------------------
# Surroundings as the block was closed
# ------------------------------------------------------------------------------

# The figures count from the clock edge, so the period does not enter them.
set entries {}
foreach line [split [string trim [read [open $::env(CHECK_PORTS)]]] \n] {
  lappend entries [split $line \t]
}
foreach clock [lsort -unique [lmap entry $entries { lindex $entry 2 }]] {
  if {$clock ne "none"} {
    create_clock -name $clock -period 10 [get_ports $clock]
  }
}
set_propagated_clock [all_clocks]

set rows {}
foreach entry $entries {
  lassign $entry port kind clock
  lappend rows $port $kind
  if {$clock eq "none"} {
    continue
  }
  if {$kind in {setup hold}} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Derates, port drivers and loads of the block's constraints
source $::env(CHECK_SURROUNDINGS)

write_port_figures $::env(CHECK_TABLE) $rows
