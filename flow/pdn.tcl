# ==============================================================================
# pdn.tcl  Power grid of the tracker
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid, Metal1 rails fed from TopMetal1 straps
# ------------------------------------------------------------------------------

# The TopMetal1 straps carry the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Channel grids
# ------------------------------------------------------------------------------

# A channel's grid ends in Metal5 straps, which are its supply pins. The core
# grid's TopMetal1 straps cross every channel and join those straps by vias.
define_pdn_grid -name channel -macro -cells puku_channel
add_pdn_connect -grid channel -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grids
# ------------------------------------------------------------------------------

# The SRAM supplies run upright on Metal4 (VDD!, VDDARRAY!, VSS!), so Metal5
# straps cross them and reach the TopMetal1 straps above. VDDARRAY! starts
# 45.5 um from the pin edge, so the 20 um pitch crosses it at least three times.
define_pdn_grid -name sram -macro -grid_over_boundary \
  -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 5.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
