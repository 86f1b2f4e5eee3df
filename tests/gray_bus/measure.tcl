# ==============================================================================
# measure.tcl  Delay and arrival of every Gray pointer bit
# ==============================================================================

source [file join [file dirname [info script]] .. flat_timing load.tcl]

# The lane clocks share no period with core_clk, which every cross-clock path reports.
suppress_message STA 1010

# ------------------------------------------------------------------------------
# Pointer registers and first synchronizer stages
# ------------------------------------------------------------------------------

# Each bus is named by its pointer register and its synchronizer in puku_lane_rx.
set buses {
  write wr_gray_q u_wr_gray_sync.stage1
  read  rd_gray_q u_rd_gray_sync.stage1
}

foreach {bus register stage} $buses {
  set captures [dict create]
  set pattern [string map [list @ [string map {. \\.} $stage]] {^g_lane\[(\d+)\]\.u_lane_rx\.@(?:_reg)?\[(\d+)\]}]
  foreach cell [get_cells -quiet "g_lane*.u_lane_rx.${stage}*"] {
    set name [get_full_name $cell]
    if {[regexp $pattern $name -> lane bit]} {
      puts $table [join [list capture $bus $lane $bit $name] \t]
      dict lappend captures $lane,$bit $cell
    }
  }

  set pattern [string map [list @ $register] {^g_lane\[(\d+)\]\.u_lane_rx\.@(?:_reg)?\[(\d+)\]}]
  foreach cell [get_cells -quiet "g_lane*.u_lane_rx.${register}*"] {
    set name [get_full_name $cell]
    if {![regexp $pattern $name -> lane bit]} {
      continue
    }
    puts $table [join [list source $bus $lane $bit $name] \t]
    if {![dict exists $captures $lane,$bit]} {
      continue
    }

    # Data path only: arrival at D less the launching clock's latency as the
    # path counts it, which is what set_max_delay -ignore_clock_latency bounds.
    # The tree's own arrival at the launching pin is written beside it for the
    # skew.
    set launch [get_pins -of_objects $cell -filter "is_register_clock == 1"]
    foreach capture [dict get $captures $lane,$bit] {
      set data [get_pins -of_objects $capture -filter "lib_pin_name == D"]
      set path [find_timing_paths -from $launch -to $data -path_delay max]
      if {[llength $path] != 1} {
        continue
      }
      set data_arrival [sta::time_sta_ui [$path data_arrival_time]]
      set start_arrival [sta::time_sta_ui [$path source_clk_latency]]
      set clock_arrival [get_property $launch arrival_max_rise]
      puts $table [join [list path $bus $lane $bit $clock_arrival $start_arrival $data_arrival] \t]
    }
  }
}

puts $table end
close $table
