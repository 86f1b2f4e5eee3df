# ==============================================================================
# tools.mk  Synthesis and layout tool commands
# ==============================================================================

SYNTH_TOOL    ?= gatesyn
LAYOUT_TOOL   ?= /usr/local/bin/laypnr
FLOW_HOME     ?= /opt/orfs/flow
FLOW_THREADS  ?= 8
FLOW_BUILD    ?= build/flow
FLOW_SDC      ?= constraints/puku_rng_func.sdc
RTL_FILE_LIST ?= $(FLOW_BUILD)/synth/files.txt
SDC_FILES      = $(wildcard $(dir $(FLOW_SDC))puku_rng_*.sdc)

# The channel is read as a cell from the views of its own flow.
CHANNEL_VIEWS ?= build/channel/views
CHANNEL_GDS   ?= build/channel/routed/puku_channel.gds
CHANNEL_REPORTS ?= build/channel/reports
CHANNEL_LEF    = $(CHANNEL_VIEWS)/puku_channel.lef
CHANNEL_LIB    = $(CHANNEL_VIEWS)/puku_channel_slow.lib
STANDIN_DIR    = $(FLOW_BUILD)/standin

SYNTH_DIR     = $(FLOW_BUILD)/synth
NETLIST       = $(SYNTH_DIR)/puku_rng.v
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
ORFS_WORK     = $(abspath $(FLOW_BUILD)/orfs)
PLACED_DEF    = $(FLOW_BUILD)/placed.def
ORFS_RESULTS  = $(ORFS_WORK)/results/ihp-sg13g2/puku_rng/base
ROUTED_DIR    = $(FLOW_BUILD)/routed


# The netlist and SDC are handed over as the flow's own synthesis results, so
# that make takes them as done and starts at the floorplan.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(ORFS_WORK) \
       FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
       SDC_FILE=$(abspath $(FLOW_SDC)) \
       OPENROAD_EXE=$(LAYOUT_TOOL) \
       NUM_CORES=$(FLOW_THREADS) \
       CHANNEL_VIEWS=$(abspath $(CHANNEL_VIEWS)) \
       CHANNEL_GDS=$(abspath $(CHANNEL_GDS)) \
       CHANNEL_REPORTS=$(abspath $(CHANNEL_REPORTS)) \
       -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

.PHONY: synth floorplan place cts grt route final flow-clean channel-standin

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Views of a channel for the top to start on before the channel's own flow
# has written them (make channel-standin CHANNEL_VIEWS=build/flow/standin).
# With STANDIN_OUTLINE (width and height in um) the published views are
# resized to that outline, pins and timing kept.
STANDIN_OUTLINE ?=
STANDIN_FROM    ?= build/channel/views

channel-standin:
	python3 flow/standin.py --out $(STANDIN_DIR) \
	  $(if $(STANDIN_OUTLINE),--outline $(STANDIN_OUTLINE) --from-views $(STANDIN_FROM))

$(SYNTH_DIR)/files.txt: design.json flow/rtl_files.py
	mkdir -p $(SYNTH_DIR)
	python3 flow/rtl_files.py --block puku_channel > $@

$(NETLIST): $(RTL_FILE_LIST) $(shell cat $(RTL_FILE_LIST) 2>/dev/null) tools/synth.tcl $(SDC_FILES) \
            $(CHANNEL_LIB) $(CHANNEL_LEF)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILE_LIST) $(FLOW_SDC) $(FLOW_THREADS) puku_rng \
	  $(CHANNEL_LIB) $(CHANNEL_LEF) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (grep -E "ERROR|Error" $(SYNTH_DIR)/synth.log; false)
	python3 flow/unit_cells.py $@ --json $(SYNTH_DIR)/unit_cells.json > $(SYNTH_DIR)/unit_cells.txt
	cat $(SYNTH_DIR)/results.txt $(SYNTH_DIR)/unit_cells.txt

synth: $(NETLIST)

# ------------------------------------------------------------------------------
# Floorplan and placement
# ------------------------------------------------------------------------------

$(FLOORPLAN_DIR)/floorplan.tcl: $(NETLIST) $(CHANNEL_LEF) flow/floorplan.py rtl/puku_pkg.sv
	mkdir -p $(FLOORPLAN_DIR)
	python3 flow/floorplan.py --netlist $(NETLIST) --channel-lef $(CHANNEL_LEF) --out $(FLOORPLAN_DIR) \
	  > $(FLOORPLAN_DIR)/derivation.txt
	cat $(FLOORPLAN_DIR)/derivation.txt

# The stage database is made from the netlist, which the flow's own rules take
# as done, so a new netlist must remove it.
$(ORFS_RESULTS)/1_2_yosys.v: $(NETLIST)
	mkdir -p $(ORFS_RESULTS)
	cp $< $@
	rm -f $(ORFS_RESULTS)/1_synth.odb $(ORFS_RESULTS)/1_synth.sdc

# The constraints source their neighbours, so they are read where they stand.
$(ORFS_RESULTS)/1_2_yosys.sdc: $(SDC_FILES)
	mkdir -p $(ORFS_RESULTS)
	echo "source $(abspath $(FLOW_SDC))" > $@

floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(ORFS_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_DIR)/floorplan.tcl
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# ------------------------------------------------------------------------------
# Clock trees, routing and the final layout
# ------------------------------------------------------------------------------

cts: place
	$(ORFS) cts

# Global routing alone, where floorplans are judged
grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# The final stage extracts the layout, writes its DEF, netlist and SPEF, and
# KLayout merges the GDS. Copies go where sign-off and the measurements read them.
final: route
	$(ORFS) finish
	mkdir -p $(ROUTED_DIR)
	cp $(ORFS_RESULTS)/6_final.def  $(ROUTED_DIR)/puku_rng.def
	cp $(ORFS_RESULTS)/6_final.v    $(ROUTED_DIR)/puku_rng.v
	cp $(ORFS_RESULTS)/6_final.spef $(ROUTED_DIR)/puku_rng.spef
	cp $(ORFS_RESULTS)/6_final.sdc  $(ROUTED_DIR)/puku_rng.sdc
	cp $(ORFS_RESULTS)/6_final.gds  $(ROUTED_DIR)/puku_rng.gds

flow-clean:
	rm -rf $(ORFS_WORK) $(FLOORPLAN_DIR) $(SYNTH_DIR)
