# ==============================================================================
# picture.tcl  Placed layout picture from the DEF
# ==============================================================================

# The flow's technology LEF names the via rules that the grid in the DEF uses.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $::env(CHANNEL_LEF)
read_def $::env(PLACED_DEF)

# The viewer draws only once it is shown, so the drawing runs inside it.
set view {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -resolution 3 $::env(PICTURE)
}
gui::show $view false
