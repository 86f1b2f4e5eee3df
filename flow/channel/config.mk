# ==============================================================================
# config.mk  Flow settings of the hardened channel
# ==============================================================================

CHANNEL_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_DIR      := $(abspath $(CHANNEL_DIR)/..)
PROJECT_DIR   := $(abspath $(FLOW_DIR)/..)
CHANNEL_BUILD ?= $(PROJECT_DIR)/build/channel

export DESIGN_NAME = puku_channel
export PLATFORM    = ihp-sg13g2

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(CHANNEL_BUILD)/synth/puku_channel.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/puku_channel_func.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HISTORY_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(HISTORY_SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(HISTORY_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_typ_1p20V_25C.lib

export CORNERS = slow fast

# The kit's own standard-cell Liberty of each corner, which synthesis, the
# views, the project's measurements and sign-off read too. The platform's
# copies are an older characterization that times the channel's slowest
# paths about 0.39 ns faster at the slow corner.
CELL_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
export SLOW_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(CELL_LIBS)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)

# Kept out of repair: the latch clock gates, the bus keeper, the set-reset scan
# flop and the antenna diode.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_antennanp

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(CHANNEL_BUILD)/floorplan/floorplan.mk

export FLOORPLAN_DATA     = $(CHANNEL_BUILD)/floorplan/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_DIR)/post_floorplan.tcl

# Synthesis leaves its buffer trees for placement to build anew.
export REMOVE_ABC_BUFFERS = 1

export MACRO_PLACE_HALO = 20 20

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL      = $(CHANNEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The floorplan script sets PLACE_DENSITY from the rows that the SRAM leaves.
# The stock pin placer runs again before global placement, so the windows are
# laid again after it.
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_IO_PLACEMENT_TCL  = $(CHANNEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL  = $(CHANNEL_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL         = $(CHANNEL_DIR)/scan_enable_tree.tcl
export POST_DETAIL_PLACE_TCL  = $(CHANNEL_DIR)/report_placed.tcl
export CHANNEL_REPORTS        = $(CHANNEL_BUILD)/reports
export SCAN_REPORT            = $(CHANNEL_REPORTS)/scan_chains.txt
export PLACED_DEF             = $(CHANNEL_BUILD)/placed.def
export CHANNEL_STATUS         = $(CHANNEL_BUILD)/STATUS.txt

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The leaves drive at most 8 pins, the library's fanout limit. A sg13g2_buf_16
# at the root shortened the tree by about 0.14 ns. The builder is held to
# buffers, because it once put an inverter straight after a clock gate. Its
# own bound on skew comes from the tool's make include. Hold repair aims at
# 0.1 ns, which the SRAM's data pins need at the fast corner, and sign-off read
# 0.09 ns of it on the routed channel.
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets \
                                -root_buf sg13g2_buf_16 \
                                -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16" \
                                $(CTS_BUILDER_ARGS)
export HOLD_SLACK_MARGIN      = 0.10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CHANNEL_DIR)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(CHANNEL_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHANNEL_DIR)/post_grt.tcl

# Decap cells break Metal1 spacing next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(CHANNEL_DIR)/post_final.tcl

# ------------------------------------------------------------------------------
# Stages that a changed input reruns
# ------------------------------------------------------------------------------

# Each stamp holds the checksums of a stage's own scripts and data, and is
# rewritten only when they change, so an edit that changes nothing reruns nothing.
CHANNEL_STAMPS = $(CHANNEL_BUILD)/stamps
STAGE_RESULTS  = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base

$(STAGE_RESULTS)/2_1_floorplan.odb:    $(CHANNEL_STAMPS)/floorplan.sha256 $(FLOORPLAN_DATA)
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(CHANNEL_STAMPS)/pdn.sha256
$(STAGE_RESULTS)/3_2_place_iop.odb:    $(CHANNEL_STAMPS)/pins.sha256
$(STAGE_RESULTS)/3_3_place_gp.odb:     $(CHANNEL_STAMPS)/place.sha256
$(STAGE_RESULTS)/4_1_cts.odb:          $(CHANNEL_STAMPS)/cts.sha256
$(STAGE_RESULTS)/5_1_grt.odb:          $(CHANNEL_STAMPS)/route.sha256
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(CHANNEL_STAMPS)/final.sha256
