# ==============================================================================
# scan_enable_tree.tcl  Buffer tree for scan_en
# ==============================================================================

# Repair leaves a port under case analysis unbuffered, and scan_en reaches
# every scan flop and clock gate. The case is lifted for this step only,
# since every later step reads the constraints again.
unset_case_analysis [get_ports scan_en]
