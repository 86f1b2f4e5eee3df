# ==============================================================================
# views_load.tcl  Routed layout of one level and its corner libraries
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit characterizes its SRAMs at -55 C for the fast corner, the cells at
# -40 C.
set corner_views {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

# Cell library, then the view of every SRAM and channel that the layout places
proc read_corner_libraries {corner {scene ""}} {
  global cell_dir sram_dir corner_views
  lassign [dict get $corner_views $corner] cells macros
  set where [expr {$scene eq "" ? {} : [list -corner $scene]}]

  read_liberty {*}$where $cell_dir/$cells.lib
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set placed [$master getName] 1
    }
  }
  foreach macro [lsort [dict keys $placed]] {
    if {$macro eq "puku_channel"} {
      read_liberty {*}$where $::env(VIEWS_CHANNEL_LIBS)/puku_channel_$corner.lib
    } else {
      read_liberty {*}$where $sram_dir/lib/${macro}_$macros.lib
    }
  }
}

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

# The routed DEF names the via rules of the flow's technology LEF.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $sram_dir/lef/RM_IHPSG13_*.lef]] {
  read_lef $lef
}
if {[info exists ::env(VIEWS_CHANNEL_LEF)] && $::env(VIEWS_CHANNEL_LEF) ne ""} {
  read_lef $::env(VIEWS_CHANNEL_LEF)
}
read_def $::env(VIEWS_DEF)
