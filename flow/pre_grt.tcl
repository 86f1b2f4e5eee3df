# ==============================================================================
# pre_grt.tcl  Channel pin diodes and routing layers
# ==============================================================================

source [file join [file dirname [info script]] channel_diodes.tcl]
source [file join [file dirname [info script]] route_layers.tcl]
