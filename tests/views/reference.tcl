# ==============================================================================
# reference.tcl  Port timing of the delivered netlist and parasitics
# ==============================================================================

source [file join [file dirname [info script]] ports.tcl]

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)

# The constraints are the project's own, read where they stand. A load set
# after the parasitics is timed wrongly, so they are read once more.
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

set annotation [open $::env(CHECK_ANNOTATION) w]
sta::with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
puts $annotation $text
close $annotation

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------

set rows {}
foreach port [get_ports $::env(CHECK_INPUTS)] {
  if {[get_property $port direction] eq "input"} {
    lappend rows [get_full_name $port] setup [get_full_name $port] hold
  }
}
foreach port [get_ports $::env(CHECK_OUTPUTS)] {
  if {[get_property $port direction] eq "output"} {
    lappend rows [get_full_name $port] late [get_full_name $port] early
  }
}
write_port_figures $::env(CHECK_TABLE) $rows
