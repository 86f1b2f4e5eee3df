# ==============================================================================
# views_abstract.tcl  Abstract of the channel for the top
# ==============================================================================

source [file join [file dirname [info script]] views_load.tcl]

# The DEF gives every port USE SIGNAL, and only the nets that the tree builder
# took carry USE CLOCK. A port on such a net is written as a clock pin.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    $bterm setSigType CLOCK
    puts "clock pin [$bterm getName]"
  }
}

# Every layer in use is blocked over the whole outline, and the pins are cut
# out of the blockage afterwards.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_RAW_LEF)
