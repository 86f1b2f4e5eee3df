# ==============================================================================
# pre_detail_place.tcl  Port and repair buffers into the lane fences
# ==============================================================================

source [file join [file dirname [info script]] region_buffers.tcl]

join_region_buffers
