# ==============================================================================
# views.mk  Hand-off views of both levels and their check
# ==============================================================================

# The routed layouts as the final stages leave them, the channel's own views,
# and the floorplan that the top was placed with. A run can point each at a
# saved copy.
VIEWS_SOURCE  ?= $(ROUTED_DIR)
VIEWS_CHANNEL ?= build/channel
VIEWS_PLAN    ?= $(FLOORPLAN_DIR)/floorplan.json
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 3
VIEWS_TIMER   ?= $(LAYOUT_TOOL)
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

VIEWS_WORK     = $(VIEWS_DIR)/work
VIEWS_CORNERS  = slow typ fast
VIEWS_MODES    = func shift
VIEWS_LEVELS   = puku_rng puku_channel
CHANNEL_SOURCE = $(VIEWS_CHANNEL)/routed
CHANNEL_MODELS = $(VIEWS_CHANNEL)/views

# Each session loads one level's routed DEF. The top's reads the channel's
# abstract and, where it times, the channel's Liberty view of its corner.
VIEWS_LOAD_puku_rng     = flow/views_load.tcl $(VIEWS_SOURCE)/puku_rng.def $(VIEWS_DIR)/lef/puku_channel.lef
VIEWS_LOAD_puku_channel = flow/views_load.tcl $(CHANNEL_SOURCE)/puku_channel.def
VIEWS_ENV_puku_rng      = VIEWS_DEF=$(abspath $(VIEWS_SOURCE)/puku_rng.def) \
                          VIEWS_CHANNEL_LEF=$(abspath $(VIEWS_DIR)/lef/puku_channel.lef) \
                          VIEWS_CHANNEL_LIBS=$(abspath $(VIEWS_DIR)/lib)
VIEWS_ENV_puku_channel  = VIEWS_DEF=$(abspath $(CHANNEL_SOURCE)/puku_channel.def)
views_run = $(VIEWS_ENV_$(1)) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_TOOL) -threads 1 -exit

VIEWS_GDS     = $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/gds/$(level).gds)
VIEWS_LEF     = $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/lef/$(level).lef)
VIEWS_NETLIST = $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/verilog/$(level).v $(VIEWS_DIR)/verilog/$(level).pg.v)
VIEWS_SPEF    = $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(level)_$(corner).spef))
VIEWS_SDC     = $(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(level)_$(mode).sdc))
VIEWS_LIB_FUNC    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/puku_rng_$(corner).lib)
VIEWS_LIB_SHIFT   = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/puku_rng_shift_$(corner).lib)
VIEWS_LIB_CHANNEL = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/puku_channel_$(corner).lib)
VIEWS_LIBERTY     = $(VIEWS_LIB_FUNC) $(VIEWS_LIB_SHIFT) $(VIEWS_LIB_CHANNEL)
VIEWS_ALL = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

.PHONY: views views-check views-check-faults views-clean

# The sessions are single threaded and run side by side.
views:
	$(MAKE) --no-print-directory -j $(VIEWS_THREADS) $(VIEWS_DIR)/SHA256SUMS

# ------------------------------------------------------------------------------
# Channel's own views
# ------------------------------------------------------------------------------

# The channel's flow writes its abstract and one Liberty view per corner,
# which the top was built on. They are delivered as they are.
$(VIEWS_DIR)/lef/puku_channel.lef: $(CHANNEL_MODELS)/puku_channel.lef
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_LIB_CHANNEL): $(VIEWS_DIR)/lib/%.lib: $(CHANNEL_MODELS)/%.lib
	mkdir -p $(dir $@)
	cp $< $@

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The top's final stage has merged the channels and every SRAM into its GDS.
$(VIEWS_DIR)/gds/puku_rng.gds: $(VIEWS_SOURCE)/puku_rng.gds $(VIEWS_SOURCE)/puku_rng.def \
  $(CHANNEL_SOURCE)/puku_channel.def flow/views_gds.py
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(VIEWS_PYTHON) flow/views_gds.py --gds $< --top puku_rng --def $(VIEWS_SOURCE)/puku_rng.def \
	  --block puku_channel=$(CHANNEL_SOURCE)/puku_channel.def --out $@ > $(VIEWS_WORK)/gds_puku_rng.log 2>&1 \
	  || (cat $(VIEWS_WORK)/gds_puku_rng.log; false)
	cat $(VIEWS_WORK)/gds_puku_rng.log

$(VIEWS_DIR)/gds/puku_channel.gds: $(CHANNEL_SOURCE)/puku_channel.gds $(CHANNEL_SOURCE)/puku_channel.def \
  flow/views_gds.py
	mkdir -p $(dir $@) $(VIEWS_WORK)
	$(VIEWS_PYTHON) flow/views_gds.py --gds $< --top puku_channel --def $(CHANNEL_SOURCE)/puku_channel.def \
	  --out $@ > $(VIEWS_WORK)/gds_puku_channel.log 2>&1 || (cat $(VIEWS_WORK)/gds_puku_channel.log; false)
	cat $(VIEWS_WORK)/gds_puku_channel.log

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

$(VIEWS_WORK)/puku_rng.raw.lef: flow/views_abstract.tcl $(VIEWS_LOAD_puku_rng)
	mkdir -p $(VIEWS_WORK)
	VIEWS_RAW_LEF=$(abspath $@) $(call views_run,puku_rng) flow/views_abstract.tcl \
	  > $(VIEWS_WORK)/abstract.log 2>&1 || (tail -20 $(VIEWS_WORK)/abstract.log; false)

$(VIEWS_DIR)/lef/puku_rng.lef: $(VIEWS_WORK)/puku_rng.raw.lef flow/views_lef.py
	mkdir -p $(dir $@)
	python3 flow/views_lef.py --raw $< --out $@

define views_netlist
$(VIEWS_DIR)/verilog/$(1).v $(VIEWS_DIR)/verilog/$(1).pg.v &: flow/views_netlist.tcl $(VIEWS_LOAD_$(1))
	mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/verilog
	VIEWS_NETLIST=$(abspath $(VIEWS_DIR)/verilog/$(1).v) VIEWS_PG_NETLIST=$(abspath $(VIEWS_DIR)/verilog/$(1).pg.v) \
	  $(call views_run,$(1)) flow/views_netlist.tcl > $(VIEWS_WORK)/netlist_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/netlist_$(1).log; false)
endef
$(foreach level,$(VIEWS_LEVELS),$(eval $(call views_netlist,$(level))))

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# One nominal extraction with the flow's rules for each level. The slow corner
# takes 1.12 times its capacitance and the fast corner 0.88, with the
# resistance kept, as the sign-off command extracts its corners.
$(VIEWS_WORK)/%_nominal.spef: flow/views_extract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_NOMINAL_SPEF=$(abspath $@) $(call views_run,$*) flow/views_extract.tcl \
	  > $(VIEWS_WORK)/extract_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/extract_$*.log; false)
	grep -E "RCX-0045|LPN-0001" $(VIEWS_WORK)/extract_$*.log

$(VIEWS_WORK)/puku_rng_nominal.spef: $(VIEWS_LOAD_puku_rng)
$(VIEWS_WORK)/puku_channel_nominal.spef: $(VIEWS_LOAD_puku_channel)

define views_corner_spef
$(VIEWS_DIR)/spef/$(1)_$(2).spef: $(VIEWS_WORK)/$(1)_nominal.spef flow/views_spef.py
	mkdir -p $(VIEWS_DIR)/spef
	python3 flow/views_spef.py --nominal $$< --corner $(2) --out $$@
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner_spef,$(level),$(corner)))))

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from a register near the mean clock arrival, which
# the sign-off command's SDC procedures find in the layout. Its pin is written
# into each copy.
define views_arrivals
$(VIEWS_WORK)/arrivals_$(1)_$(2).tsv: constraints/$(1)_$(2).sdc $(wildcard constraints/$(1)_*.sdc) flow/views_arrival.tcl \
  $(VIEWS_LOAD_$(1)) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(1)_$(corner).spef) \
  $(if $(filter puku_rng,$(1)),$(VIEWS_LIB_CHANNEL))
	mkdir -p $(VIEWS_WORK)
	VIEWS_MODE_SDC=$(abspath constraints/$(1)_$(2).sdc) VIEWS_ARRIVALS=$$(abspath $$@) VIEWS_CELL=$(1) \
	  VIEWS_SPEF_DIR=$(abspath $(VIEWS_DIR)/spef) $(call views_run,$(1)) flow/views_arrival.tcl \
	  > $(VIEWS_WORK)/arrivals_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_WORK)/arrivals_$(1)_$(2).log; false)
	grep -E "reference pin" $(VIEWS_WORK)/arrivals_$(1)_$(2).log
endef
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_arrivals,$(level),$(mode)))))

# Each of the top's modes gets a second copy for its timing models, which
# leaves out the port driving cell.
$(VIEWS_DIR)/sdc/puku_rng_%.sdc $(VIEWS_WORK)/puku_rng_%_model.sdc &: $(VIEWS_WORK)/arrivals_puku_rng_%.tsv \
  $(wildcard constraints/puku_rng_*.sdc) flow/views_sdc.py
	python3 flow/views_sdc.py --sdc constraints/puku_rng_$*.sdc --arrivals $< \
	  --out $(VIEWS_DIR)/sdc/puku_rng_$*.sdc --model-out $(VIEWS_WORK)/puku_rng_$*_model.sdc

$(VIEWS_DIR)/sdc/puku_channel_%.sdc: $(VIEWS_WORK)/arrivals_puku_channel_%.tsv $(wildcard constraints/puku_channel_*.sdc) \
  flow/views_sdc.py
	python3 flow/views_sdc.py --sdc constraints/puku_channel_$*.sdc --arrivals $< --out $@

# ------------------------------------------------------------------------------
# Timing models of the top
# ------------------------------------------------------------------------------

# One session for each corner and mode, with that corner's libraries and
# parasitics alone. Each library is named after its file (puku_rng_shift_slow),
# and its cell is puku_rng.
define views_model
$(3): $(VIEWS_WORK)/puku_rng_$(1)_model.sdc $(VIEWS_DIR)/spef/puku_rng_$(2).spef $(VIEWS_DIR)/lib/puku_channel_$(2).lib \
  flow/views_model.tcl $(VIEWS_LOAD_puku_rng)
	mkdir -p $(VIEWS_DIR)/lib
	VIEWS_CORNER=$(2) VIEWS_MODEL_SDC=$$(abspath $$<) VIEWS_LIBRARY=$$(notdir $$(basename $$@)) \
	  VIEWS_SPEF_DIR=$(abspath $(VIEWS_DIR)/spef) VIEWS_LIBERTY=$$(abspath $$@) $(call views_run,puku_rng) \
	  flow/views_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || (tail -20 $(VIEWS_WORK)/model_$(1)_$(2).log; false)
	grep -E "WARNING|ERROR" $(VIEWS_WORK)/model_$(1)_$(2).log || true
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,func,$(corner),$(VIEWS_DIR)/lib/puku_rng_$(corner).lib)))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,shift,$(corner),$(VIEWS_DIR)/lib/puku_rng_shift_$(corner).lib)))

$(VIEWS_DIR)/SHA256SUMS: $(VIEWS_ALL)
	cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_ALL)) > SHA256SUMS
	cd $(VIEWS_DIR) && ls -l $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_ALL))

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------

VIEWS_CHECK = $(VIEWS_PYTHON) tests/views/check.py --views $(VIEWS_DIR) --plan $(VIEWS_PLAN) \
              --source $(VIEWS_SOURCE) --channel-source $(CHANNEL_SOURCE) \
              --threads $(VIEWS_THREADS) --timer "$(VIEWS_TIMER)"
VIEWS_CHANNEL_CHECK = $(VIEWS_PYTHON) tests/views/channel.py --views $(VIEWS_DIR) --routed $(CHANNEL_SOURCE) \
                      --threads $(VIEWS_THREADS) --timer "$(VIEWS_TIMER)"

# Both levels are checked, and the target fails after the second if either
# failed.
views-check: views
	status=0; \
	$(VIEWS_CHECK) --out $(VIEWS_DIR)/check/puku_rng || status=1; \
	$(VIEWS_CHANNEL_CHECK) --out $(VIEWS_DIR)/check/puku_channel || status=1; \
	exit $$status

# Each planted fault must be caught by the check that it names.
views-check-faults: views
	status=0; \
	$(VIEWS_CHECK) --out $(VIEWS_DIR)/faults/puku_rng --faults tests/cases/views_faults.json || status=1; \
	$(VIEWS_CHANNEL_CHECK) --out $(VIEWS_DIR)/faults/puku_channel --faults tests/cases/channel_views_faults.json \
	  || status=1; \
	exit $$status

views-clean:
	rm -rf $(VIEWS_DIR)
