# ==============================================================================
# puku_channel_common.sdc  Ports and memory of the channel in every mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set arrival [at_mean_arrival core_clk]

# ------------------------------------------------------------------------------
# Sample bus, register port, tap and turnaround
# ------------------------------------------------------------------------------

# Every input enters a register beside its pin and every output leaves from a
# register, so the top gets 5 ns of the cycle on either side.
set data_inputs  [get_ports {in_* reg_sel reg_write reg_addr* reg_wdata*}]
set data_outputs [get_ports {reg_ack reg_rdata* irq tap_* ta_*}]

set_input_delay  {*}$arrival -max 5.0 $data_inputs
set_input_delay  {*}$arrival -min 0.0 $data_inputs
set_output_delay {*}$arrival -max 5.0 $data_outputs
set_output_delay {*}$arrival -min 0.0 $data_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chains pass through the channel between top flip-flops, which take 40%
# of the period on either side.
set scan_budget [expr {0.4 * [get_property [get_clocks core_clk] period]}]

set_input_delay  {*}$arrival -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$arrival -min 0.0          [get_ports scan_in*]
set_output_delay {*}$arrival -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$arrival -min 0.0          [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Core reset and scan enable
# ------------------------------------------------------------------------------

# core_rst_n comes from the top's reset branch register for this channel and
# is released in step with core_clk, so its recovery and removal are timed.
# The rest of the cycle is left to the reset tree inside the channel.
set_input_delay {*}$arrival -max 3.0 [get_ports core_rst_n]
set_input_delay {*}$arrival -min 0.0 [get_ports core_rst_n]

# scan_en reaches the channel through the top's buffer tree and is timed like
# the reset wherever no case analysis holds it.
set_input_delay {*}$arrival -max 3.0 [get_ports scan_en]
set_input_delay {*}$arrival -min 0.0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# History memory
# ------------------------------------------------------------------------------

# Every SRAM read takes two core cycles. The enable is asserted in the first
# cycle only and the address is held for both, so the outputs are captured in
# the second. An assertion in the SRAM wrapper checks that no enable follows a
# read in the next cycle.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set_multicycle_path 2 -setup -from $srams
set_multicycle_path 1 -hold  -from $srams
