# ==============================================================================
# pdn.tcl  Power grid of the channel, ending on Metal5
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
# Core grid
# ------------------------------------------------------------------------------

# The Metal5 straps are the channel's supply pins, which the top's TopMetal1
# straps cross. Metal4 straps carry the rails up to them, since Metal1 and
# Metal5 both run horizontally.
define_pdn_grid -name core -voltage_domains CORE -pins Metal5

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 1.00 -pitch 50.40 -offset 10.00
add_pdn_stripe -grid core -layer Metal5 -width 2.00 -pitch 40.00 -offset $::env(CHANNEL_STRAP_OFFSET)

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# ------------------------------------------------------------------------------
# History SRAM
# ------------------------------------------------------------------------------

# The SRAM's supplies run upright on Metal4 and meet the core grid's Metal5
# straps, which pass over it.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist

add_pdn_connect -grid sram -layers {Metal4 Metal5}
