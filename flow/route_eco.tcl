# ==============================================================================
# route_eco.tcl  Hold repair on the extracted routed layout
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $spef
read_spef $spef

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

global_route -start_incremental

# Cells of the routed layout stay where they are, so that only new cells move.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

set touched {}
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
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

if {[llength $ends] > 0} {
  detailed_route {*}$::all_args
}
puts "hold repair on the routed layout: [llength $ends] delay cells"
