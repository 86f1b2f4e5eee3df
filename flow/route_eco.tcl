# ==============================================================================
# route_eco.tcl  Slew and hold repair on the extracted routed layout
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef

source [file join [file dirname [info script]] corner_spef.tcl]
read_corner_spef $spef

# ------------------------------------------------------------------------------
# Slew and load
# ------------------------------------------------------------------------------

# Repair at global routing sees estimates. The wires that detailed routing
# then lays in the band, and the delay cells of hold repair on those nets,
# came out up to 0.08 ns over the slew limit at sign-off. Slew and load are
# repaired once more on the extracted wires, and the cells that this adds or
# resizes move and are routed again with the delay cells below. The mode
# ports' case is lifted for this, as at global routing, because sign-off
# reads the slew of their local trees too.
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set mode_ports [get_ports {scan_en test_mode}]
unset_case_analysis $mode_ports
set_input_delay 0.0 -clock core_clk $mode_ports

# The channels' held output buffers drive register response nets across the
# band, and are let go so that repair can size them too.
set channel_outputs [get_cells -quiet channel_output*]
if {[llength $channel_outputs] > 0} {
  unset_dont_touch $channel_outputs
}
repair_design_helper
if {[llength $channel_outputs] > 0} {
  set_dont_touch $channel_outputs
}
unset_input_delay -clock core_clk $mode_ports
set_case_analysis 0 $mode_ports

# ------------------------------------------------------------------------------
# Channel clock pins
# ------------------------------------------------------------------------------

# The pins were centred on the top's sinks on placement estimates, and the
# extracted layout read the far east channels 0.15 ns later than the rest.
# They are centred once more on the extracted wires, before hold is repaired.
source [file join [file dirname [info script]] stage_report.tcl]
source [file join [file dirname [info script]] channel_clocks.tcl]
centre_channel_clocks -extracted
set clock_nets [channel_clock_nets]

# Cells that the repair and the centring added or resized
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
puts "slew, load and clock repair on the extracted layout: [dict size $changed] cells added or resized"

# ------------------------------------------------------------------------------
# Ends short of the hold margin
# ------------------------------------------------------------------------------

# Global-route repair ran out of room beside the SRAM pin rows, and sign-off's
# extraction read 49 ps less hold there than the flow's. Each register or
# macro input that keeps less than the margin at the fast corner gets a delay
# cell, where its slow-corner setup slack can pay for it.
set margin    0.08
set setup_min 1.0
set ends {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max $margin \
  -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} {
    continue
  }
  set setup [get_property [find_timing_paths -to $pin -path_delay max -corner slow] slack]
  if {$setup eq "" || $setup < $setup_min} {
    puts "hold end [get_full_name $pin] kept, setup slack $setup ns"
    continue
  }
  lappend ends [list $pin sg13g2_dlygate4sd1_1 0]
  puts [format "hold end %-70s %7.3f ns, setup %7.3f ns" [get_full_name $pin] [get_property $path slack] $setup]
}
puts "[llength $ends] ends below [format %.2f $margin] ns of hold at the fast corner"

# Port budgets count from the mean clock arrival, which flat timing takes
# over the channels' flops as well. There the scan inputs' first flops read up
# to 0.12 ns less hold than at this level, and the turnaround outputs up to
# 0.23 ns less, so these paths keep a wider margin at both corners and get a
# longer delay cell, before the register or before the output's port buffer.
set port_margin 0.25
set port_ends 0
foreach corner {fast slow} {
  set paths [concat \
    [find_timing_paths -from [get_ports scan_in*] -path_delay min -corner $corner \
      -slack_max $port_margin -group_path_count 1000 -endpoint_path_count 1] \
    [find_timing_paths -to [get_ports ta_*] -path_delay min -corner $corner \
      -slack_max $port_margin -group_path_count 1000 -endpoint_path_count 1]]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set held_cell 0
    if {[get_property $pin is_port]} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      set pin [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
      set held_cell 1
    }
    if {[llength $pin] != 1 || [lsearch -index 0 $ends $pin] >= 0} {
      continue
    }
    set setup [get_property [find_timing_paths -through $pin -path_delay max -corner slow] slack]
    if {$setup eq "" || $setup < $setup_min} {
      puts "port path end [get_full_name $pin] kept, setup slack $setup ns"
      continue
    }
    lappend ends [list $pin sg13g2_dlygate4sd3_1 $held_cell]
    incr port_ends
    puts [format "port path end %-64s %7.3f ns at %s, setup %7.3f ns" [get_full_name $pin] \
      [get_property $path slack] $corner $setup]
  }
}
puts "$port_ends port path ends below [format %.2f $port_margin] ns of hold"

# ------------------------------------------------------------------------------
# Delay cells
# ------------------------------------------------------------------------------

# Cells of the routed layout stay where they are, so that only new and
# resized cells move.
set held {}
set touched {}
set repaired_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $changed [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend repaired_nets [$iterm getNet]
      }
    }
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

foreach end $ends {
  lassign $end pin delay_cell held_cell
  set net_before [get_full_name [get_nets -of_objects $pin]]

  # A port buffer is held against repair, and is let go for the insertion.
  if {$held_cell == 1} {
    unset_dont_touch [get_cells -of_objects $pin]
  }
  set cell [insert_buffer -load_pins [list $pin] -buffer_cell $delay_cell \
    -buffer_name hold_eco -net_name hold_eco]
  if {$held_cell == 1} {
    set_dont_touch [get_cells -of_objects $pin]
  }

  # A delay cell joins the fence of the register that it feeds.
  set load_inst [$block findInst [get_full_name [get_property $pin instance]]]
  set region [$load_inst getRegion]
  if {$region ne "NULL"} {
    $region addInst [$block findInst [get_full_name $cell]]
  }
  lappend touched $net_before [get_full_name [get_nets -of_objects $pin]]
}
detailed_placement -max_displacement {300 60}

foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again.
lappend touched {*}$clock_nets
foreach net [lsort -unique $repaired_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

if {[llength $ends] > 0 || [dict size $changed] > 0 || [llength $clock_nets] > 0} {
  detailed_route {*}$::all_args
}
puts "hold repair on the routed layout: [llength $ends] delay cells"
