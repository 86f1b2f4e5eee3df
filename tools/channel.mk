# ==============================================================================
# channel.mk  Synthesis, layout and views of the hardened channel
# ==============================================================================

SYNTH_TOOL      ?= gatesyn
LAYOUT_TOOL     ?= /usr/local/bin/laypnr
FLOW_HOME       ?= /opt/orfs/flow
CHANNEL_THREADS ?= 6
CHANNEL_BUILD   ?= build/channel
CHANNEL_SDC     ?= constraints/puku_channel_func.sdc
CHANNEL_DESIGN  ?= designs/puku_channel.json

CHANNEL_SYNTH     = $(CHANNEL_BUILD)/synth
CHANNEL_NETLIST   = $(CHANNEL_SYNTH)/puku_channel.v
CHANNEL_FLOORPLAN = $(CHANNEL_BUILD)/floorplan
CHANNEL_WORK      = $(abspath $(CHANNEL_BUILD)/orfs)
CHANNEL_RESULTS   = $(CHANNEL_WORK)/results/ihp-sg13g2/puku_channel/base
CHANNEL_LOGS      = $(CHANNEL_WORK)/logs/ihp-sg13g2/puku_channel/base
CHANNEL_ROUTED    = $(CHANNEL_BUILD)/routed
CHANNEL_VIEW_DIR  = $(CHANNEL_BUILD)/views
CHANNEL_STAMPS    = $(CHANNEL_BUILD)/stamps
CHANNEL_SDC_FILES = $(wildcard constraints/puku_channel_*.sdc)

# The tree builder spends skew on timing unless -max_skew bounds it, and at
# 0.3 ns it clocked the SRAM 0.22 ns before the flops. At 0.08 ns the flops
# and the SRAM clock pin lie within 0.13 ns at the slow corner after routing.
CHANNEL_CTS_BOUNDS ?= -max_skew 0.08

# The netlist and SDC are handed over as the flow's own synthesis results, so
# that make takes them as done and starts at the floorplan.
CHANNEL_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(abspath flow/channel/config.mk) \
               WORK_HOME=$(CHANNEL_WORK) \
               CHANNEL_BUILD=$(abspath $(CHANNEL_BUILD)) \
               SDC_FILE=$(abspath $(CHANNEL_SDC)) \
               OPENROAD_EXE=$(LAYOUT_TOOL) \
               CTS_BUILDER_ARGS="$(CHANNEL_CTS_BOUNDS)" \
               NUM_CORES=$(CHANNEL_THREADS) \
               -o $(CHANNEL_RESULTS)/1_2_yosys.v -o $(CHANNEL_RESULTS)/1_2_yosys.sdc

.PHONY: channel-synth channel-floorplan channel-place channel-cts channel-grt channel-route channel-final \
        channel-views channel-clean

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# Each stamp holds the checksums of one stage's inputs and is rewritten only
# when they change, so a file that is touched but not changed reruns nothing.
CHANNEL_RTL_FILES       := $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHANNEL_DESIGN)'))['files']))")
CHANNEL_SYNTH_INPUTS     = $(CHANNEL_DESIGN) $(CHANNEL_RTL_FILES) \
                           tools/synth.tcl $(CHANNEL_SDC_FILES)
CHANNEL_FLOORPLAN_INPUTS = flow/channel/post_floorplan.tcl flow/channel/pins.tcl flow/scan_swap.tcl \
                           flow/tracks.tcl flow/fastroute.tcl $(CHANNEL_SDC_FILES) flow/channel/config.mk
CHANNEL_PDN_INPUTS       = flow/channel/pdn.tcl flow/grid_check.tcl
CHANNEL_PINS_INPUTS      = flow/channel/pins.tcl
CHANNEL_PLACE_INPUTS     = flow/channel/scan_stitch.tcl flow/channel/scan_enable_tree.tcl \
                           flow/channel/report_placed.tcl flow/channel/stage_report.tcl
CHANNEL_CTS_INPUTS       = flow/channel/post_cts.tcl flow/channel/stage_report.tcl tools/channel.mk
CHANNEL_ROUTE_INPUTS     = flow/channel/route_layers.tcl flow/channel/post_grt.tcl flow/channel/stage_report.tcl
CHANNEL_FINAL_INPUTS     = flow/channel/post_final.tcl flow/channel/stage_report.tcl

# Stamps are brought up to date whenever make reads this file, before any
# rule runs, so that their times are settled when make compares them.
channel_stamp = $(shell mkdir -p $(CHANNEL_STAMPS) && sha256sum $(1) > $(CHANNEL_STAMPS)/$(2).new 2>/dev/null && \
  if cmp -s $(CHANNEL_STAMPS)/$(2).new $(CHANNEL_STAMPS)/$(2).sha256; then rm $(CHANNEL_STAMPS)/$(2).new; \
  else mv $(CHANNEL_STAMPS)/$(2).new $(CHANNEL_STAMPS)/$(2).sha256; fi)

$(call channel_stamp,$(CHANNEL_SYNTH_INPUTS),synth)
$(call channel_stamp,$(CHANNEL_FLOORPLAN_INPUTS),floorplan)
$(call channel_stamp,$(CHANNEL_PDN_INPUTS),pdn)
$(call channel_stamp,$(CHANNEL_PINS_INPUTS),pins)
$(call channel_stamp,$(CHANNEL_PLACE_INPUTS),place)
$(call channel_stamp,$(CHANNEL_CTS_INPUTS),cts)
$(call channel_stamp,$(CHANNEL_ROUTE_INPUTS),route)
$(call channel_stamp,$(CHANNEL_FINAL_INPUTS),final)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(CHANNEL_SYNTH)/files.txt: $(CHANNEL_STAMPS)/synth.sha256
	mkdir -p $(CHANNEL_SYNTH)
	python3 -c "import json; print('\\n'.join(json.load(open('$(CHANNEL_DESIGN)'))['files']))" > $@

$(CHANNEL_NETLIST): $(CHANNEL_STAMPS)/synth.sha256 $(CHANNEL_SYNTH)/files.txt
	$(SYNTH_TOOL) tools/synth.tcl $(CHANNEL_SYNTH) $(CHANNEL_SYNTH)/files.txt $(CHANNEL_SDC) $(CHANNEL_THREADS) \
	  puku_channel "" "" > $(CHANNEL_SYNTH)/synth.log 2>&1 || (grep -E "ERROR|Error" $(CHANNEL_SYNTH)/synth.log; false)
	cat $(CHANNEL_SYNTH)/results.txt
	echo "$$(date -u '+%Y-%m-%d %H:%M')  synth   $$(grep -E '^(cells|area|worst slack)' $(CHANNEL_SYNTH)/results.txt | tr '\n' ' ')" \
	  >> $(CHANNEL_BUILD)/STATUS.txt

channel-synth: $(CHANNEL_NETLIST)

# ------------------------------------------------------------------------------
# Floorplan, placement, clock tree and routing
# ------------------------------------------------------------------------------

$(CHANNEL_FLOORPLAN)/floorplan.tcl: $(CHANNEL_NETLIST) flow/channel/floorplan.py
	python3 flow/channel/floorplan.py --netlist $(CHANNEL_NETLIST) --out $(CHANNEL_FLOORPLAN)

# The stage database is made from the netlist, which the flow's own rules take
# as done, so a new netlist must remove it. A netlist that synthesis wrote
# again without a change leaves the copy as it is.
$(CHANNEL_RESULTS)/1_2_yosys.v: $(CHANNEL_NETLIST)
	mkdir -p $(CHANNEL_RESULTS)
	if ! cmp -s $< $@; then cp $< $@; rm -f $(CHANNEL_RESULTS)/1_synth.odb $(CHANNEL_RESULTS)/1_synth.sdc; fi

# The constraints source their neighbours, so they are read where they stand.
$(CHANNEL_RESULTS)/1_2_yosys.sdc: $(CHANNEL_STAMPS)/floorplan.sha256
	mkdir -p $(CHANNEL_RESULTS)
	echo "source $(abspath $(CHANNEL_SDC))" > $@

channel-floorplan: $(CHANNEL_RESULTS)/1_2_yosys.v $(CHANNEL_RESULTS)/1_2_yosys.sdc \
                   $(CHANNEL_FLOORPLAN)/floorplan.tcl
	$(CHANNEL_ORFS) floorplan

channel-place: channel-floorplan
	$(CHANNEL_ORFS) place

channel-cts: channel-place
	$(CHANNEL_ORFS) cts

# Global route alone, with setup and hold of each mode on its wires, to judge
# a floorplan before detailed routing
channel-grt: channel-cts
	$(CHANNEL_ORFS) $(CHANNEL_RESULTS)/5_1_grt.odb
	for mode in func shift; do \
	  $(CHANNEL_ORFS) CHANNEL_MODE=$$mode RUN_SCRIPT=$(abspath flow/channel/grt_modes.tcl) RUN_LOG_NAME_STEM=grt_$$mode \
	    run > $(CHANNEL_BUILD)/grt_$$mode.log 2>&1 || (tail -20 $(CHANNEL_BUILD)/grt_$$mode.log; false); \
	done
	cat $(CHANNEL_BUILD)/reports/grt_func.txt $(CHANNEL_BUILD)/reports/grt_shift.txt

channel-route: channel-cts
	$(CHANNEL_ORFS) route

# The final stage extracts the layout, writes its DEF, netlist and SPEF, and
# KLayout merges the GDS. Copies go where the top, sign-off and the
# measurements read them, and keep their time while their content stays.
channel-final: channel-route
	$(CHANNEL_ORFS) finish
	mkdir -p $(CHANNEL_ROUTED)
	for kind in def v spef sdc gds; do \
	  cmp -s $(CHANNEL_RESULTS)/6_final.$$kind $(CHANNEL_ROUTED)/puku_channel.$$kind || \
	    cp $(CHANNEL_RESULTS)/6_final.$$kind $(CHANNEL_ROUTED)/puku_channel.$$kind; \
	done

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------

# Abstract and timing views of the routed channel. A stand-in abstract of the
# placed channel comes from CHANNEL_VIEW_DEF=build/channel/placed.def.
CHANNEL_VIEW_DEF  ?= $(CHANNEL_ROUTED)/puku_channel.def
CHANNEL_VIEW_WORK  = $(CHANNEL_VIEW_DIR)/work
CHANNEL_VIEW_LOAD  = flow/channel/views_load.tcl $(CHANNEL_VIEW_DEF)
CHANNEL_VIEW_RUN   = VIEWS_DEF=$(abspath $(CHANNEL_VIEW_DEF)) FLOW_HOME=$(FLOW_HOME) \
                     $(LAYOUT_TOOL) -threads $(CHANNEL_THREADS) -exit
CHANNEL_VIEW_LIBS  = $(foreach corner,slow typ fast,$(CHANNEL_VIEW_DIR)/puku_channel_$(corner).lib)

$(CHANNEL_VIEW_WORK)/puku_channel.raw.lef: flow/channel/views_abstract.tcl $(CHANNEL_VIEW_LOAD)
	mkdir -p $(CHANNEL_VIEW_WORK)
	VIEWS_RAW_LEF=$(abspath $@) $(CHANNEL_VIEW_RUN) flow/channel/views_abstract.tcl > $(CHANNEL_VIEW_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(CHANNEL_VIEW_WORK)/abstract.log; false)

$(CHANNEL_VIEW_DIR)/puku_channel.lef: $(CHANNEL_VIEW_WORK)/puku_channel.raw.lef flow/channel/views_lef.py
	python3 flow/channel/views_lef.py --raw $< --out $@

$(CHANNEL_VIEW_WORK)/puku_channel_model.sdc: $(CHANNEL_SDC_FILES) flow/channel/views_sdc.py
	python3 flow/channel/views_sdc.py --sdc $(CHANNEL_SDC) --out $@

# One extraction of the routed layout with the kit's nominal rules, and a
# copy of it for each corner
CHANNEL_SPEFS = $(foreach corner,slow typ fast,$(CHANNEL_ROUTED)/puku_channel_$(corner).spef)

$(CHANNEL_SPEFS) &: flow/channel/views_extract.tcl $(CHANNEL_VIEW_LOAD)
	mkdir -p $(CHANNEL_VIEW_WORK) $(CHANNEL_ROUTED)
	VIEWS_NOMINAL_SPEF=$(abspath $(CHANNEL_VIEW_WORK)/puku_channel_nominal.spef) \
	  VIEWS_SPEF_DIR=$(abspath $(CHANNEL_ROUTED)) \
	  $(CHANNEL_VIEW_RUN) flow/channel/views_extract.tcl > $(CHANNEL_VIEW_WORK)/extract.log 2>&1 \
	  || (tail -20 $(CHANNEL_VIEW_WORK)/extract.log; false)

# One session for each corner, each with only that corner's libraries and
# parasitics.
$(CHANNEL_VIEW_LIBS): $(CHANNEL_VIEW_DIR)/puku_channel_%.lib: $(CHANNEL_VIEW_WORK)/puku_channel_model.sdc \
  flow/channel/views_model.tcl $(CHANNEL_VIEW_LOAD) $(CHANNEL_ROUTED)/puku_channel_%.spef
	VIEWS_CORNER=$* VIEWS_MODEL_SDC=$(abspath $<) VIEWS_SPEF=$(abspath $(CHANNEL_ROUTED)/puku_channel_$*.spef) \
	  VIEWS_LIBERTY=$(abspath $@) VIEWS_INSERTION=$(abspath $(CHANNEL_VIEW_WORK)/insertion_$*.txt) \
	  $(CHANNEL_VIEW_RUN) flow/channel/views_model.tcl \
	  > $(CHANNEL_VIEW_WORK)/model_$*.log 2>&1 || (tail -20 $(CHANNEL_VIEW_WORK)/model_$*.log; false)
	grep -E "WARNING|ERROR" $(CHANNEL_VIEW_WORK)/model_$*.log || true

# The clock insertion that each view was written with, for the top's tree
channel-views: $(CHANNEL_VIEW_DIR)/puku_channel.lef $(CHANNEL_VIEW_LIBS) $(CHANNEL_SPEFS)
	mkdir -p $(CHANNEL_BUILD)/reports
	cat $(foreach corner,slow typ fast,$(CHANNEL_VIEW_WORK)/insertion_$(corner).txt) > $(CHANNEL_BUILD)/reports/clock_insertion.txt
	cat $(CHANNEL_BUILD)/reports/clock_insertion.txt
	ls -l $^

channel-clean:
	rm -rf $(CHANNEL_WORK) $(CHANNEL_FLOORPLAN) $(CHANNEL_SYNTH) $(CHANNEL_STAMPS) $(CHANNEL_ROUTED) $(CHANNEL_VIEW_DIR)
