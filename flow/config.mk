# ==============================================================================
# config.mk  Flow settings of the tracker
# ==============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD  ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = puku_rng
export PLATFORM    = ihp-sg13g2

# ------------------------------------------------------------------------------
# Netlist, constraints and libraries
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/puku_rng.v
export SDC_FILE           ?= $(PROJECT_DIR)/constraints/puku_rng_func.sdc
export CONSTRAINTS_SDC     = $(SDC_FILE)

# The channel's GDS carries its own history SRAM, so only the engines' SRAMs
# are merged from the kit. The merge reads the copies made below.
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x48_c2_bm_bist

export CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/channel/views
CHANNEL_GDS         ?= $(PROJECT_DIR)/build/channel/routed/puku_channel.gds
CHANNEL_REPORTS     ?= $(PROJECT_DIR)/build/channel/reports
export CHANNEL_SCAN_REPORT  = $(CHANNEL_REPORTS)/scan_chains.txt
export CHANNEL_CLOCK_REPORT = $(CHANNEL_REPORTS)/clock_insertion.txt

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef) \
                              $(CHANNEL_VIEWS)/puku_channel.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
                              $(CHANNEL_VIEWS)/puku_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib) \
                              $(CHANNEL_VIEWS)/puku_channel_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib) \
                              $(CHANNEL_VIEWS)/puku_channel_typ.lib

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

# The platform's wire values, with the via resistance of the technology LEF
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# Kept out of repair: the latch clock gates, the bus keeper, the set-reset scan
# flop and the antenna diode.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_sdfbbp_1 sg13g2_antennanp

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(FLOW_BUILD)/floorplan/floorplan.mk

export FLOORPLAN_DATA     = $(FLOW_BUILD)/floorplan/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/post_floorplan.tcl

# Synthesis leaves its buffer trees for placement to build anew.
export REMOVE_ABC_BUFFERS = 1

# The macro step keeps cells this far off the placed macros, as the keep-outs do.
export MACRO_PLACE_HALO   = 20 20

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export PDN_TCL      = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Timing-driven placement is safe here because the scan flops are already in.
# The stock pin placer runs again before global placement, so the pin windows
# are laid again after it.
export PLACE_DENSITY           = 0.64
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export POST_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL          = $(FLOW_DIR)/pre_resize.tcl
export PRE_DETAIL_PLACE_TCL    = $(FLOW_DIR)/pre_detail_place.tcl
export POST_DETAIL_PLACE_TCL   = $(FLOW_DIR)/report_placed.tcl
export SCAN_REPORT             = $(FLOW_BUILD)/reports/scan_chains.txt
export PLACED_REPORT_DIR       = $(FLOW_BUILD)/reports
export PLACED_DEF              = $(FLOW_BUILD)/placed.def

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The core trunk is placed by hand before the tree builder spreads the rest.
# The builder's own minimum buffer distance serves here: a distance of 100 um
# turned the spread into a chain of single inverters. The leaves drive at most
# 8 pins, the library's fanout limit, and the skew bound keeps the builder from
# spending skew on timing. Hold repair aims at 0.1 ns, and sign-off read 0.08 ns
# of it on the routed top.
# The builder is held to buffers, because it once put an inverter straight
# after a clock gate.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 8 -max_skew 0.3 \
                                -repair_clock_nets \
                                -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16"
export HOLD_SLACK_MARGIN      = 0.10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The engines' SRAM outputs allow 64 fF, which two of them passed by 6% at
# sign-off's slow extraction, so repair keeps 10% of every load limit in hand.
export CAP_MARGIN            = 10

export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = Metal5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl

# Hold into the SRAMs is repaired once more on the extracted routed layout.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_eco.tcl

# Decap cells break Metal1 spacing next to some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------------------------

# The merge adds together the shapes of every cell of one name that its files
# draw. The channel's GDS repeats the standard cells, and the kit's 256x32
# SRAM draws 66 cells that the 512x64 and 256x48 files name too but draw
# otherwise. The merge therefore reads copies in which a cell drawn as an
# earlier file draws it is left empty, and a cell drawn otherwise is renamed.
# The 256x32 file comes last, because the other two agree with each other.
MERGE_GDS_DIR = $(FLOW_BUILD)/gds
MERGE_SOURCES = $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds $(CHANNEL_GDS) \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export ADDITIONAL_GDS = $(addprefix $(MERGE_GDS_DIR)/,$(notdir $(MERGE_SOURCES)))

$(ADDITIONAL_GDS) &: $(MERGE_SOURCES) $(FLOW_DIR)/gds_sources.py
	python3 $(FLOW_DIR)/gds_sources.py --library $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --out $(MERGE_GDS_DIR) $(MERGE_SOURCES) > $(MERGE_GDS_DIR).log 2>&1 || (cat $(MERGE_GDS_DIR).log; false)
	cat $(MERGE_GDS_DIR).log

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------

export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/post_final.tcl

# ------------------------------------------------------------------------------
# Stages that a changed hook reruns
# ------------------------------------------------------------------------------

STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NAME)/base

$(STAGE_RESULTS)/2_1_floorplan.odb: $(FLOORPLAN_DATA) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(LAYER_PARASITICS_FILE) \
  $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/scan_swap.tcl $(FLOW_DIR)/channel_diodes.tcl
$(STAGE_RESULTS)/2_4_floorplan_pdn.odb: $(POST_PDN_TCL)
$(STAGE_RESULTS)/3_2_place_iop.odb: $(POST_IO_PLACEMENT_TCL)
$(STAGE_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL)
$(STAGE_RESULTS)/3_4_place_resized.odb: $(PRE_RESIZE_TCL) $(FLOW_DIR)/mode_trees.tcl $(FLOW_DIR)/mode_star.tcl \
  $(FLOW_DIR)/reset_star.tcl $(FLOW_DIR)/channel_outputs.tcl $(FLOW_DIR)/corner_rc.tcl
$(STAGE_RESULTS)/3_5_place_dp.odb: $(PRE_DETAIL_PLACE_TCL) $(POST_DETAIL_PLACE_TCL) $(FLOW_DIR)/region_buffers.tcl \
  $(FLOW_DIR)/corner_rc.tcl
$(STAGE_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) $(FLOW_DIR)/stage_report.tcl $(FLOW_DIR)/region_buffers.tcl \
  $(FLOW_DIR)/channel_clocks.tcl $(FLOW_DIR)/top_clocks.tcl $(FLOW_DIR)/corner_rc.tcl
$(STAGE_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL) $(PROJECT_DIR)/tools/net_layers.tcl $(POST_GLOBAL_ROUTE_TCL) $(FLOW_DIR)/stage_report.tcl \
  $(FLOW_DIR)/corner_rc.tcl $(FLOW_DIR)/crossings.tcl
$(STAGE_RESULTS)/5_2_route.odb: $(POST_DETAIL_ROUTE_TCL) $(FLOW_DIR)/corner_spef.tcl $(FLOW_DIR)/channel_clocks.tcl \
  $(FLOW_DIR)/stage_report.tcl
$(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NAME)/base/6_report.log: $(POST_FINAL_REPORT_TCL) $(FLOW_DIR)/corner_spef.tcl
