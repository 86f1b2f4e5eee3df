# ==============================================================================
# puku_rng.toml  Sign-off configuration of the tracker
# ==============================================================================

include = ["signoff/puku_rng.limits.toml", "signoff/puku_rng.feeds.toml"]
design  = "design.json"

# Flow results, which a run can point elsewhere with -D
[vars]
synth         = "build/flow/synth/puku_rng.v"
layout        = "build/flow/routed/puku_rng.def"
gds           = "build/flow/routed/puku_rng.gds"
channel_views = "build/channel/views"
channel_gds   = "build/channel/routed/puku_channel.gds"

[files]
synth = "$synth"
def   = "$layout"
gds   = "$gds"

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# The kit's own standard-cell Liberty, which the flow repairs against and the
# project's measurements read, in place of the older copy that sign-off takes
# by default.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/puku_rng_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/puku_rng_shift.sdc"]

# ------------------------------------------------------------------------------
# Slew limit of the constraints
# ------------------------------------------------------------------------------

[timing]
max_slew_ns = 0.75

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# The functional budgets hold in shift too.
[[timing.port]]
name     = ["lane*"]
modes    = ["shift"]
input_ns = [0.0, 14.0]

[[timing.port]]
name      = ["ta_*"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 8.0]

# hresetn is timed as an AHB input, and irq as an AHB output.
[[timing.port]]
name     = ["hresetn"]
input_ns = [0.0, 9.0]

[[timing.port]]
name      = ["irq"]
output_ns = [0.0, 8.0]

# The tester takes 40% of the period of each chain's clock on either side.
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 40]

# ------------------------------------------------------------------------------
# Channels and memories
# ------------------------------------------------------------------------------

# The channel is hardened once and placed eight times. Its history SRAM is
# listed too, because the channel's GDS holds it.
[[macro]]
name = "puku_channel"
lef  = "$channel_views/puku_channel.lef"
gds  = "$channel_gds"
lib  = { slow = "$channel_views/puku_channel_slow.lib", typical = "$channel_views/puku_channel_typ.lib", fast = "$channel_views/puku_channel_fast.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The channels' scan inputs are tied low in the RTL and joined to the top's
# chains after placement; with scan_en low no channel reads them.
[[inserted]]
hold   = { scan_en = 0, "puku_channel/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan, and the chains are stitched through the channels' own chains after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave with zero wait states answers SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] is decoded"

# ------------------------------------------------------------------------------
# Crossings, resets
# ------------------------------------------------------------------------------

# Shift holds every reset inactive by case analysis, so these cross only in func.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "lrst*_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through a reset synchronizer or a puku_sync in every domain that they clear"

# ------------------------------------------------------------------------------
# Crossings, lane buffers
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_lane_rx.wr_gray_q", "g_lane*.u_lane_rx.rd_gray_q"]
reason = "Gray coded buffer pointers, each bit through a two-stage puku_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane*.u_lane_rx.overflow_toggle_q"]
reason = "overflow event carried as a toggle"

[[crossing]]
scheme = "qualified"
from   = ["g_lane*.u_lane_rx.buffer_q"]
reason = "buffer words are read only behind the synchronized write pointer"

# ------------------------------------------------------------------------------
# Crossings, register bridge and interrupt
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_bridge.req_toggle_q", "u_ahb.u_bridge.ack_toggle_q"]
reason = "request and acknowledge toggles of the register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_bridge.req_addr_q", "u_ahb.u_bridge.req_wdata_q", "u_ahb.u_bridge.req_write_q"]
reason = "request payload, held from the request toggle until the acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_bridge.resp_rdata_q", "u_ahb.u_bridge.resp_error_q"]
reason = "response payload, held from the acknowledge toggle until the next request"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_bridge.host_ready_q"]
reason = "AHB reset state, taken from an hclk register that hresetn clears, into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bus.irq_q"]
reason = "interrupt level into an hclk register through a puku_sync"
