# ==============================================================================
# mode_trees.tcl  Buffer trees for the mode ports
# ==============================================================================

# Repair leaves ports under case analysis unbuffered, and scan_en and test_mode
# reach far more pins than the fanout limit of 8. The case is lifted for this
# step only, since every later step reads the constraints again.
unset_case_analysis [get_ports {scan_en test_mode}]

# An input without a delay is not timed, and repair would leave the slew of
# its tree alone. The delay stands for this step only, because after the tree
# is built the timer would carry scan_en through the clock gates' test enable
# into the clock pins.
set_input_delay 0.0 -clock core_clk [get_ports {scan_en test_mode}]
