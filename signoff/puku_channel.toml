# ==============================================================================
# puku_channel.toml  Sign-off configuration of the hardened channel
# ==============================================================================

include = "signoff/puku_channel.limits.toml"
design  = "designs/puku_channel.json"

# Flow results, which a run can point elsewhere with -D
[vars]
synth  = "build/channel/synth/puku_channel.v"
layout = "build/channel/routed/puku_channel.def"
gds    = "build/channel/routed/puku_channel.gds"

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
sdc  = ["constraints/puku_channel_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/puku_channel_shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top drives every input with its own register or buffer tree and takes
# every output into a register, so the budgets count from the mean clock
# arrival in both modes.
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name      = ["in_*", "reg_*", "irq", "tap_*", "ta_*"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["core_rst_n", "scan_en"]
input_ns = [0.0, 3.0]

# The top's flip-flops on either side of a channel chain take 40% of the
# period each.
[[timing.port]]
name      = ["scan_in*"]
input_pct = [0, 40]

[[timing.port]]
name       = ["scan_out*"]
output_pct = [0, 40]

# ------------------------------------------------------------------------------
# Memory
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The channel is tested where it stands, in the top's bench, whose engines
# hold these SRAMs.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["in_word[24]", "in_word[49]", "in_word[74]", "in_word[99]"]
reason = "bit 24 of each lane word is the frame marker, which the deskew unit at the top uses; a channel tracks the I and Q samples alone"

[[allow]]
what   = "unread_input"
names  = ["reg_addr[12]", "reg_addr[13]", "reg_addr[14]"]
reason = "the top selects the channel by reg_sel, and inside it reg_addr[15] chooses registers or history and reg_addr[11:0] the offset"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the two chains stitched after placement"
