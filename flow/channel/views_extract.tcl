# ==============================================================================
# views_extract.tcl  Parasitics of the routed channel for each corner
# ==============================================================================

# Only the layout is loaded, so the via resistances are the technology LEF's.
source [file join [file dirname [info script]] views_load.tcl]

extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(VIEWS_NOMINAL_SPEF)

# ------------------------------------------------------------------------------
# Corner copies
# ------------------------------------------------------------------------------

# The rules hold one nominal model. The slow corner takes 12% more of every
# capacitance and the fast corner 12% less, as sign-off times them, so the
# views match what the top's sign-off reads of the channel.
set capacitance_scale {slow 1.12 typ 1.00 fast 0.88}

set source [open $::env(VIEWS_NOMINAL_SPEF)]
set nominal [read $source]
close $source
if {![regexp -lineanchor {^\*C_UNIT 1 PF$} $nominal]} {
  utl::error FLW 991 "$::env(VIEWS_NOMINAL_SPEF) does not give capacitance in 1 PF units"
}

foreach {corner scale} $capacitance_scale {
  set path [file join $::env(VIEWS_SPEF_DIR) puku_channel_$corner.spef]
  set copy [open $path w]
  puts -nonewline $copy [regsub -lineanchor {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF"]
  close $copy
  puts "wrote $path with capacitance scaled by $scale"
}
