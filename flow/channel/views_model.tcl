# ==============================================================================
# views_model.tcl  Liberty view of the channel at one corner
# ==============================================================================

# One corner is loaded in each session, because with several loaded the view
# takes the slow corner's clock-to-output into the fast one.
source [file join [file dirname [info script]] views_load.tcl]

# The constraints come first, because a load set after the parasitics is
# timed wrongly.
read_sdc $::env(VIEWS_MODEL_SDC)
read_spef $::env(VIEWS_SPEF)

report_checks -path_delay max -group_path_count 1 -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_clock_latency -digits 3

write_timing_model -library_name puku_channel_$::env(VIEWS_CORNER) -cell_name puku_channel $::env(VIEWS_LIBERTY)
