# ==============================================================================
# route_layers.tcl  Layer adjustments for global routing
# ==============================================================================

# Metal2 carries the pin access of every cell and crowds first.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.15
