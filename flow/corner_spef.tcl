# ==============================================================================
# corner_spef.tcl  Extracted parasitics scaled to sign-off's corners
# ==============================================================================

# Sign-off extracts with 12% more capacitance at the slow corner and 12% less
# at the fast one, and the same resistance at both. Each corner gets a copy of
# the flow's extraction with sign-off's capacitance.
proc read_corner_spef {spef} {
  set handle [open $spef r]
  set text [read $handle]
  close $handle
  foreach {corner capacitance} {slow 1.12 fast 0.88} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $scaled "*C_UNIT $capacitance PF" scaled]} {
      utl::error FLW 931 "no capacitance unit of 1 PF in $spef"
    }
    set copy "[file rootname $spef]_$corner.spef"
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $copy
  }
}
