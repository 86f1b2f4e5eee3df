# ==============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ==============================================================================

# The top reads the hardened channel as a cell, from its Liberty and LEF.
lassign $argv out_dir file_list sdc_file threads top block_libs block_lefs

set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macros   {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
              RM_IHPSG13_1P_256x48_c2_bm_bist}

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The cell library sets the time unit, so the SRAM views come after it.
read_liberty $cell_lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

read_lef $tech_lef $cell_lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}

# Scan flops are swapped in after the floorplan. The rest are the bus keeper,
# the antenna diode, the clock gate without test enable and the flop that the
# layout flow bars.
set_dont_use {sg13g2_sdf* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------

# Every register of the RTL stays, so that sign-off pairs them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

set sources {}
set list_file [open $file_list r]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list_file

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# A gate whose enable is constant would be dropped otherwise.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort high
report_results > $out_dir/results.txt
report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
