# ==============================================================================
# route_layers.tcl  Layer adjustments and clock layers for global routing
# ==============================================================================

# Metal2 carries the pin access of every cell and crowds first.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# ------------------------------------------------------------------------------
# Core clock trunk and spread
# ------------------------------------------------------------------------------

# The trunk runs straight up the centreline on Metal4. The levels between the
# centre buffer and the leaf clusters drive buffers only, and are held to
# Metal4 (vertical) and Metal5 (horizontal), whose lower resistance keeps the
# long branches to the bands and the west edge fast.
set block [ord::get_db_block]
set centre ""
foreach inst [$block getInsts] {
  if {[string match "clock_centre*" [$inst getName]]} {
    set centre $inst
  }
}
if {$centre eq ""} {
  utl::error FLW 951 "no centre buffer of the core clock trunk"
}

source [file join [file dirname [info script]] .. tools net_layers.tcl]

hold_net_layers Metal4 [[[$centre findITerm A] getNet] getName]

# The walk goes on through the clock gates, so that the nets below a gate
# that drive buffers only are held too. One such net, across 930 um of the
# band to a column of the tap select, took a detour on the lower layers that
# made its registers 0.4 ns later than the rest of the top.
set spread_nets {}
set pending [list [[$centre findITerm X] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set drivers_of_buffers 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
      lappend pending [[$inst findITerm X] getNet]
    } elseif {[string match "*gcp*" $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set drivers_of_buffers 0
      lappend pending [[$inst findITerm GCLK] getNet]
    } else {
      set drivers_of_buffers 0
    }
  }
  if {$drivers_of_buffers} {
    lappend spread_nets [$net getName]
  }
}
hold_net_layers Metal4-Metal5 $spread_nets
puts "held [llength $spread_nets] core clock nets that drive buffers only to Metal4 and Metal5"

# ------------------------------------------------------------------------------
# Wire estimates for repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] corner_rc.tcl]
