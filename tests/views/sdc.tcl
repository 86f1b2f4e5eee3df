# ==============================================================================
# sdc.tcl  Constraints of one mode as the timer reads them
# ==============================================================================

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
write_sdc -no_timestamp $::env(CHECK_WRITTEN)
