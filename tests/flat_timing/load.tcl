# ==============================================================================
# load.tcl  Both levels linked flat, with parasitics of one corner
# ==============================================================================

set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# ------------------------------------------------------------------------------
# Libraries of the corner
# ------------------------------------------------------------------------------

read_liberty $kit/sg13g2_stdcell/lib/$::env(CELL_CORNER).lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$::env(SRAM_CORNER).lib
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The channel's netlist takes the place of its timing model, so every copy is
# timed through its own cells.
read_verilog $::env(TOP_NETLIST)
if {$::env(CHANNEL_NETLIST) ne ""} {
  read_verilog $::env(CHANNEL_NETLIST)
}
link_design puku_rng

set channels [get_cells -quiet -hierarchical -filter "ref_name == puku_channel"]

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)

# The channel's own exceptions hold inside every copy, as its sign-off read them.
if {$::env(CHANNEL_EXCEPTIONS) ne ""} {
  foreach channel $channels {
    current_instance [get_full_name $channel]
    source $::env(CHANNEL_EXCEPTIONS)
    current_instance
  }
}
write_sdc -no_timestamp $::env(SDC_AS_READ)

# The SDC comes first because a load set after the SPEF is timed wrongly.
read_spef $::env(TOP_SPEF)
foreach channel $channels {
  read_spef -path [get_full_name $channel] $::env(CHANNEL_SPEF)
}

# ------------------------------------------------------------------------------
# Table and annotation
# ------------------------------------------------------------------------------

set table [open $::env(MEASURE_TABLE) w]

foreach channel $channels {
  puts $table [join [list channel [get_full_name $channel]] \t]
}

sta::with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set kind unannotated
foreach line [split $annotation \n] {
  if {[string match "Found * partially unannotated*" $line]} {
    set kind partial
  }
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set driver_net [get_nets -quiet $driver]
  if {$driver_net eq ""} {
    set driver_net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  }
  set loads 0
  if {$driver_net ne ""} {
    set loads [llength [get_pins -quiet -of_objects $driver_net -filter "direction == input"]]
  }
  puts $table [join [list $kind $driver $loads] \t]
}
