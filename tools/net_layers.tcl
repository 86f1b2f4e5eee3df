# ==============================================================================
# net_layers.tcl  Routing layers held for chosen nets
# ==============================================================================

# The layout tool holds a net to a layer range with a command of its own,
# which OpenROAD lacks, so the layout scripts call this procedure.
proc hold_net_layers {layers net_names} {
  set_net_routing -layers $layers [get_nets $net_names]
}
