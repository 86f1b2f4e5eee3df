# ==============================================================================
# lef.tcl  Outline, pins and blockages of the delivered abstract
# ==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(BLOCK_LEF)

set table [open $::env(CHECK_TABLE) w]
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(CHECK_CELL)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts $table "missing\t$::env(CHECK_CELL)"
  puts $table end
  close $table
  exit
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}
proc box_words {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

puts $table [join [list size [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]] \t]

foreach term [$master getMTerms] {
  foreach mpin [$term getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
      puts $table [join [concat [list pin [$term getName] [$term getIoType] [$term getSigType] $layer_name] \
        [box_words $box]] \t]
    }
  }
}

foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  set layer_name [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
  puts $table [join [concat [list obstruction $layer_name] [box_words $box]] \t]
}

puts $table end
close $table
