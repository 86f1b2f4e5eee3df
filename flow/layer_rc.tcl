# ==============================================================================
# layer_rc.tcl  Platform wire values with the kit's via resistance
# ==============================================================================

# The platform sets 2 ohm on Via1 to Via4 and 0.4 ohm on TopVia1, a tenth of
# the cut resistance in the technology LEF, and that value replaces the LEF's
# in the database. Every later extraction then read the vias ten times low,
# and long nets about a third of the resistance that sign-off reads. Each cut
# layer gets the LEF's resistance back once the platform's values are set.
proc lef_cut_resistance {lef} {
  set handle [open $lef r]
  set layer ""
  set cut 0
  set values {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohm]} {
      dict set values $layer $ohm
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*$" $line]} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  return $values
}

source $::env(PLATFORM_DIR)/setRC.tcl

set cut_resistance [lef_cut_resistance $::env(TECH_LEF)]
if {[dict size $cut_resistance] == 0} {
  utl::error FLW 932 "no cut layer resistance in $::env(TECH_LEF)"
}
dict for {layer ohm} $cut_resistance {
  set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohm]
}
puts "via resistance from the technology LEF: $cut_resistance"
