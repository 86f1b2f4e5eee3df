# ==============================================================================
# puku_rng_common.sdc  Ports, crossings and memories of every mode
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

# The library allows 2.5 ns of slew, which a small gate reaches on a long
# wire across the band while repair still reads the net as legal. Above
# 0.75 ns the next stage loses more delay than a buffer costs, so repair is
# held to that and drives every long net through real buffers.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

foreach clock {core_clk hclk rclk0 rclk1 rclk2 rclk3} {
  set arrival($clock) [at_mean_arrival $clock]
}

# ------------------------------------------------------------------------------
# Channel clock pins
# ------------------------------------------------------------------------------

# The channel's timing view counts from its clock pin, and the built tree
# reaches that pin earlier than the top's own registers by the channel's own
# insertion (1.11 ns mean at the slow corner). Until the tree is built the pins
# are given that lead as ideal latency, so that paths into and out of the
# channels are timed as the built tree will time them. A layout read back
# with its tree drops that latency again.
set channel_clocks [get_pins -of_objects [get_cells -filter "ref_name == puku_channel" *] -filter "name == core_clk"]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -1.11 $channel_clocks
} else {
  unset_clock_latency $channel_clocks
}

# ------------------------------------------------------------------------------
# Turnaround, east edge
# ------------------------------------------------------------------------------

set ta_outputs [get_ports ta_*]
set_output_delay {*}$arrival(core_clk) -max 4.0 $ta_outputs
set_output_delay {*}$arrival(core_clk) -min 0.0 $ta_outputs

# ------------------------------------------------------------------------------
# AHB-Lite, south edge
# ------------------------------------------------------------------------------

# hresetn is released in step with hclk and clears the AHB slave directly, so
# it is timed as an AHB input and its recovery and removal are checked.
set ahb_inputs  [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set ahb_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports irq]]

set_input_delay  {*}$arrival(hclk) -max 9.0 $ahb_inputs
set_input_delay  {*}$arrival(hclk) -min 0.0 $ahb_inputs
set_output_delay {*}$arrival(hclk) -max 8.0 $ahb_outputs
set_output_delay {*}$arrival(hclk) -min 0.0 $ahb_outputs

# ------------------------------------------------------------------------------
# Scan, south edge
# ------------------------------------------------------------------------------

# The tester takes 40% of the period on each side of the block.
set scan_share 0.4

# Chains run on core_clk first, then one per lane clock, then one on hclk.
set chains      [llength [get_ports scan_in*]]
set core_chains [expr {$chains - 5}]

for {set chain 0} {$chain < $chains} {incr chain} {
  if {$chain < $core_chains} {
    set clock core_clk
  } elseif {$chain < $chains - 1} {
    set clock rclk[expr {$chain - $core_chains}]
  } else {
    set clock hclk
  }
  set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
  set_input_delay  {*}$arrival($clock) -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$arrival($clock) -min 0.0     [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival($clock) -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival($clock) -min 0.0     [get_ports "scan_out\[$chain\]"]
}

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# core_rst_n and lrstN_n are asynchronous and reach only reset synchronizers
# and the first stage of puku_sync chains. Bound their wires and drop the hold
# check, which has no meaning without a launching clock.
set async_resets [get_ports {core_rst_n lrst*_n}]
set_max_delay 6.0 -ignore_clock_latency -from $async_resets
set_false_path -hold -from $async_resets

# ------------------------------------------------------------------------------
# Lane buffers, rclkN and core_clk
# ------------------------------------------------------------------------------

# Gray coded write pointer into the core. The synchronizer takes any arrival,
# so only the wire delay is bounded, and the hold check is dropped.
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells g_lane*.u_lane_rx.wr_gray_q*] -to [get_cells g_lane*.u_lane_rx.u_wr_gray_sync.stage1*]
set_false_path -hold \
  -from [get_cells g_lane*.u_lane_rx.wr_gray_q*] -to [get_cells g_lane*.u_lane_rx.u_wr_gray_sync.stage1*]

# Gray coded read pointer back to the lane clock, bounded as the write pointer
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells g_lane*.u_lane_rx.rd_gray_q*] -to [get_cells g_lane*.u_lane_rx.u_rd_gray_sync.stage1*]
set_false_path -hold \
  -from [get_cells g_lane*.u_lane_rx.rd_gray_q*] -to [get_cells g_lane*.u_lane_rx.u_rd_gray_sync.stage1*]

# Buffer words are read only behind the synchronized write pointer, at least
# two core cycles after they were written. The bound keeps them well inside that.
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells g_lane*.u_lane_rx.buffer_q*] -to [get_clocks core_clk]
set_false_path -hold \
  -from [get_cells g_lane*.u_lane_rx.buffer_q*] -to [get_clocks core_clk]

# Overflow toggle into the core, bounded as a pointer
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells g_lane*.u_lane_rx.overflow_toggle_q*] -to [get_cells g_lane*.u_lane_rx.u_overflow_sync.stage1*]
set_false_path -hold \
  -from [get_cells g_lane*.u_lane_rx.overflow_toggle_q*] -to [get_cells g_lane*.u_lane_rx.u_overflow_sync.stage1*]

# ------------------------------------------------------------------------------
# Register bridge, hclk and core_clk
# ------------------------------------------------------------------------------

# Request toggle into the core through a two-stage synchronizer
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells u_ahb.u_bridge.req_toggle_q*] -to [get_cells u_ahb.u_bridge.u_req_sync.stage1*]
set_false_path -hold \
  -from [get_cells u_ahb.u_bridge.req_toggle_q*] -to [get_cells u_ahb.u_bridge.u_req_sync.stage1*]

# Acknowledge toggle back to hclk, bounded as the request
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells u_ahb.u_bridge.ack_toggle_q*] -to [get_cells u_ahb.u_bridge.u_ack_sync.stage1*]
set_false_path -hold \
  -from [get_cells u_ahb.u_bridge.ack_toggle_q*] -to [get_cells u_ahb.u_bridge.u_ack_sync.stage1*]

# Request payload is held from the request toggle until the acknowledge, so
# the core reads it at least two cycles after it settles.
set request_payload [get_cells {u_ahb.u_bridge.req_addr_q* u_ahb.u_bridge.req_wdata_q* u_ahb.u_bridge.req_write_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# Response payload is held the same way until the hclk side has taken it.
set response_payload [get_cells {u_ahb.u_bridge.resp_rdata_q* u_ahb.u_bridge.resp_error_q*}]
set_max_delay 6.0 -ignore_clock_latency -from $response_payload -to [get_clocks hclk]
set_false_path -hold -from $response_payload -to [get_clocks hclk]

# Copy of the AHB reset state into the core, taken from an hclk register
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_clocks hclk] -to [get_cells u_ahb.u_bridge.u_host_reset_sync.stage1*]
set_false_path -hold \
  -from [get_clocks hclk] -to [get_cells u_ahb.u_bridge.u_host_reset_sync.stage1*]

# ------------------------------------------------------------------------------
# Interrupt, core_clk to hclk
# ------------------------------------------------------------------------------

# The core interrupt level passes a two-stage synchronizer into hclk.
set_max_delay 6.0 -ignore_clock_latency \
  -from [get_cells u_reg_bus.irq_q*] -to [get_cells u_ahb.u_irq_sync.stage1*]
set_false_path -hold \
  -from [get_cells u_reg_bus.irq_q*] -to [get_cells u_ahb.u_irq_sync.stage1*]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------

# Every SRAM read of the engines takes two core cycles. The enables are
# asserted in the first cycle only and the address is held for both, so the
# outputs are captured in the second. An assertion in each SRAM wrapper checks
# that no enable follows a read in the next cycle. The history SRAMs and their
# multicycle paths lie inside the channels.
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set_multicycle_path 2 -setup -from $srams
set_multicycle_path 1 -hold  -from $srams
