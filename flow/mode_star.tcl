# ==============================================================================
# mode_star.tcl  scan_en and test_mode from their pins to the band
# ==============================================================================

if {![info exists ::floorplan(band)]} {
  source $::env(FLOORPLAN_DATA)
}

# Left to repair, each mode port became chains of small buffers, up to 37
# stages deep and 31 cells between scan_en and one channel's pin. Each port
# is built here instead as a designed tree: a root buffer at the pin, a hub
# where the window meets the band, and a chain of spokes along the middle of
# the band. Every spoke drives the spoke after it, a tap in front of each
# channel pin near it, and one tap for the top's own loads on either side of
# the band around it. These cells and the nets between them are held against
# repair, which builds only the short local trees below the taps.
set ::mode_star_cell  sg13g2_buf_16
set ::mode_tap_cell   sg13g2_buf_8
set ::mode_pin_cell   sg13g2_buf_4
set ::mode_spoke_step 600.0

# Placement's timing-driven pass already buffers these nets, with inverter
# pairs as well as buffers. Every load behind such cells goes back onto the
# port's own net, and the cells and their nets are deleted. Inverters that
# synthesis made are logic, and their names begin with an underscore.
proc flatten_mode_tree {net} {
  set block [ord::get_db_block]
  set cells {}
  set leaves {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] next inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$next getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set buffer [string match "sg13g2_buf_*" $master]
      set inverter [expr {[string match "sg13g2_inv_*" $master] && ![string match "_*" [$inst getName]]}]
      if {$buffer || $inverter} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $inverter}]]
          }
        }
      } elseif {$next ne $net} {
        if {$inverted} {
          utl::error FLW 971 "[$inst getName] takes [$net getName] inverted"
        }
        lappend leaves $iterm
      }
    }
  }
  set inner {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inner [$iterm getNet]
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach other $inner {
    odb::dbNet_destroy $other
  }
  return [llength $cells]
}

proc mode_centre {loads} {
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    set sum_x [expr {$sum_x + [lindex $load 0]}]
    set sum_y [expr {$sum_y + [lindex $load 1]}]
  }
  return [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
}

proc mode_pins {loads} {
  set pins {}
  foreach load $loads {
    lappend pins [get_pins [lindex $load 2]]
  }
  return $pins
}

proc build_mode_star {port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  lassign $::floorplan(core) core_x0 core_y0 core_x1 core_y1
  lassign $::floorplan(band) band_low band_high
  set band_middle [expr {($band_low + $band_high) / 2.0}]
  set halo $::floorplan(halo)

  # The spokes run along the middle of the strip between the south channels'
  # keep-out and the engine pairs, which stand in the middle of the band.
  set strip_top $band_middle
  foreach macro $::floorplan(macros) {
    lassign $macro role unit master x y orient
    if {$role ne "channel"} {
      set strip_top [expr {min($strip_top, $y - $halo)}]
    }
  }
  set spoke_y [expr {($band_low + $halo + $strip_top) / 2.0}]
  set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

  # ----------------------------------------------------------------------------
  # Loads, once the buffers of placement are out
  # ----------------------------------------------------------------------------

  set bterm [$block findBTerm $port]
  set net   [$bterm getNet]
  set removed [flatten_mode_tree $net]

  set top_loads {}
  set channel_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    set load [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $pin]
    if {[[$inst getMaster] getName] eq "puku_channel"} {
      set box [$inst getBBox]
      lappend load [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
      lappend channel_loads $load
    } else {
      lappend top_loads $load
    }
  }

  # ----------------------------------------------------------------------------
  # Root at the pin and hub where the window meets the band
  # ----------------------------------------------------------------------------

  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set root [insert_buffer -net [$net getName] -buffer_cell $::mode_star_cell \
    -location [list $pin_x [expr {$core_y0 + $row_height}]] -buffer_name ${port}_root -net_name ${port}_root]
  set hub_x $::floorplan(centre_x)
  set hub [insert_buffer -net [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/X]]] \
    -buffer_cell $::mode_star_cell -location [list $hub_x $spoke_y] -buffer_name ${port}_hub -net_name ${port}_hub]
  set held [list [get_full_name $root] [get_full_name $hub]]

  # ----------------------------------------------------------------------------
  # Spokes along the band and the loads of each
  # ----------------------------------------------------------------------------

  # Every load goes to the nearest of the hub and the spokes. A spoke stands
  # every step from the hub, out to the last step that reaches a load.
  set stops [list $hub_x]
  foreach direction {-1 1} {
    set x $hub_x
    while {1} {
      set x [expr {$x + $direction * $::mode_spoke_step}]
      if {$x < $core_x0 + $::mode_spoke_step / 4.0 || $x > $core_x1 - $::mode_spoke_step / 4.0} {
        break
      }
      lappend stops $x
    }
  }
  set stops [lsort -real $stops]
  set groups [dict create]
  foreach load [concat $top_loads $channel_loads] {
    set best 0
    for {set i 1} {$i < [llength $stops]} {incr i} {
      if {abs([lindex $load 0] - [lindex $stops $i]) < abs([lindex $load 0] - [lindex $stops $best])} {
        set best $i
      }
    }
    dict lappend groups $best $load
  }

  # Spokes are built from the ends of the band inwards, so that each one's
  # own taps and the spoke beyond it are in place when it is inserted.
  set hub_index [lsearch -exact -real $stops $hub_x]
  set outer_inputs [dict create]
  set order {}
  for {set i 0} {$i < $hub_index} {incr i} {
    lappend order $i
  }
  for {set i [expr {[llength $stops] - 1}]} {$i > $hub_index} {incr i -1} {
    lappend order $i
  }
  lappend order $hub_index

  set taps 0
  foreach index $order {
    set stop_x [lindex $stops $index]
    set inputs {}
    set own [expr {[dict exists $groups $index] ? [dict get $groups $index] : {}}]

    # One tap for the top's own loads on each side of the band's middle
    foreach side {south north} {
      set side_loads {}
      foreach load $own {
        if {[llength $load] == 3 && (([lindex $load 1] < $band_middle) == ($side eq "south"))} {
          lappend side_loads $load
        }
      }
      if {[llength $side_loads] == 0} {
        continue
      }
      set tap [insert_buffer -load_pins [mode_pins $side_loads] -buffer_cell $::mode_tap_cell \
        -location [mode_centre $side_loads] -buffer_name ${port}_tap -net_name ${port}_tap]
      lappend held [get_full_name $tap]
      lappend inputs [get_pins [get_full_name $tap]/A]
      incr taps
    }

    # A tap in the first free row in front of each channel pin
    foreach load $own {
      if {[llength $load] == 3} {
        continue
      }
      lassign $load x y name edge low high
      if {$edge eq "south"} {
        set y [expr {$low - $halo - $row_height}]
      } else {
        set y [expr {$high + $halo}]
      }
      set tap [insert_buffer -load_pins [get_pins $name] -buffer_cell $::mode_pin_cell \
        -location [list $x $y] -buffer_name ${port}_pin -net_name ${port}_pin]
      lappend held [get_full_name $tap]
      lappend inputs [get_pins [get_full_name $tap]/A]
      set_dont_touch [get_nets -of_objects [get_pins [get_full_name $tap]/X]]
      incr taps
    }

    if {[dict exists $outer_inputs $index]} {
      lappend inputs [dict get $outer_inputs $index]
    }
    # The hub's own taps and the innermost spokes are on its net already.
    if {$index == $hub_index} {
      continue
    }
    # Past the last load the chain stops.
    if {[llength $inputs] == 0} {
      continue
    }
    set spoke [insert_buffer -load_pins $inputs -buffer_cell $::mode_star_cell \
      -location [list $stop_x $spoke_y] -buffer_name ${port}_spoke -net_name ${port}_spoke]
    lappend held [get_full_name $spoke]
    set inward [expr {$index < $hub_index ? $index + 1 : $index - 1}]
    dict set outer_inputs $inward [get_pins [get_full_name $spoke]/A]
  }

  # ----------------------------------------------------------------------------
  # Holds
  # ----------------------------------------------------------------------------

  set_dont_touch $held
  set fanout 0
  foreach name $held {
    if {[string match "*_tap*" $name]} {
      continue
    }
    set output [get_nets -of_objects [get_pins $name/X]]
    set_dont_touch $output
    set fanout [expr {max($fanout, [llength [get_pins -of_objects $output -filter "direction == input"]])}]
  }
  set_dont_touch [get_nets [[$bterm getNet] getName]]
  puts [format "%s: %d cells of placement removed, %d top loads and %d channel pins through %d spokes and %d taps,\
 largest fanout %d" $port $removed [llength $top_loads] [llength $channel_loads] \
    [llength [lsearch -all $held "*_spoke*"]] $taps $fanout]
}

build_mode_star scan_en
build_mode_star test_mode
