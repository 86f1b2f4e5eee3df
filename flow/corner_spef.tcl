# ==============================================================================
# corner_spef.tcl  Extracted parasitics scaled to sign-off's corners
# ==============================================================================

# Sign-off extracts with 12% more capacitance at the slow corner and 12% less
# at the fast one. Its wires also have more resistance than the flow's own
# extraction gives: on the layout of run 15 the capacitance of each net agreed
# within 1%, but resistance was 2.2 times the flow's on the median net and 3.3
# times on nets over 1.5 kohm. Each corner gets a copy of the flow's
# extraction with sign-off's capacitance, and the slow copy the resistance of
# the long nets, so that repair sees the slews that sign-off will. The fast
# copy keeps the flow's resistance, which reads hold no better than sign-off.
proc read_corner_spef {spef} {
  set handle [open $spef r]
  set text [read $handle]
  close $handle
  foreach {corner capacitance resistance} {slow 1.12 3.3 fast 0.88 1} {
    set scaled $text
    if {![regsub -line {^\*C_UNIT\s+1\s+PF$} $scaled "*C_UNIT $capacitance PF" scaled] ||
        ![regsub -line {^\*R_UNIT\s+1\s+OHM$} $scaled "*R_UNIT $resistance OHM" scaled]} {
      utl::error FLW 931 "no capacitance unit of 1 PF or resistance unit of 1 ohm in $spef"
    }
    set copy "[file rootname $spef]_$corner.spef"
    set handle [open $copy w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $copy
  }
}
