# ==============================================================================
# views_load.tcl  Channel layout and one corner's libraries
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set history  RM_IHPSG13_1P_512x64_c2_bm_bist

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The DEF names the via rules of the flow's technology LEF.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$history.lef
read_def $::env(VIEWS_DEF)

# ------------------------------------------------------------------------------
# Corner libraries
# ------------------------------------------------------------------------------

# The kit characterizes its SRAMs at -55 C for the fast corner, the cells at
# -40 C.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

if {[info exists ::env(VIEWS_CORNER)]} {
  lassign [dict get $corner_views $::env(VIEWS_CORNER)] cells macros
  read_liberty $cell_dir/$cells.lib
  read_liberty $sram_dir/lib/${history}_$macros.lib
}
