# ==============================================================================
# views_model.tcl  Liberty timing model at one corner and mode
# ==============================================================================

source [file join [file dirname [info script]] views_load.tcl]

# Only this corner is loaded, because with several loaded the model takes the
# slow corner's clock-to-output into the fast one.
set corner $::env(VIEWS_CORNER)
read_corner_libraries $corner

# The constraints come first, because a load set after the parasitics is
# timed wrongly. They carry no port driving cell, since the chip's own drivers
# take its place.
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF_DIR)/puku_rng_$corner.spef

report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3

# Delay arcs are written without the derate, which the chip applies to them as
# to any cell, and the setup and hold arcs with it.
write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name puku_rng $::env(VIEWS_LIBERTY)
