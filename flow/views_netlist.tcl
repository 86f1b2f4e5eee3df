# ==============================================================================
# views_netlist.tcl  Routed netlists of one level, with and without supplies
# ==============================================================================

source [file join [file dirname [info script]] views_load.tcl]

# Fill cells and other cells without a signal pin stay out of both netlists.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $master
  }
}
puts "physical cells left out of the netlists: $physical"

write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_PG_NETLIST)
