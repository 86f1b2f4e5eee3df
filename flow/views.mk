# ==============================================================================
# views.mk  Hand-off views of the routed block and their check
# ==============================================================================

# The routed layout as the final stage leaves it, and the floorplan it was
# placed with. A run can point both at a saved copy.
VIEWS_SOURCE  ?= $(ROUTED_DIR)
VIEWS_PLAN    ?= $(FLOORPLAN_DIR)/floorplan.json
VIEWS_DIR     ?= build/views
VIEWS_THREADS ?= 4
VIEWS_PYTHON  ?= $(or $(PYTHON_EXE),python3)

VIEWS_WORK    = $(VIEWS_DIR)/work
VIEWS_CORNERS = slow typ fast
VIEWS_MODES   = func shift
VIEWS_LAYOUT  = $(addprefix $(VIEWS_SOURCE)/puku_rng.,def gds spef)
VIEWS_LOAD    = flow/views_load.tcl $(VIEWS_SOURCE)/puku_rng.def
VIEWS_RUN     = VIEWS_SOURCE=$(abspath $(VIEWS_SOURCE)) FLOW_HOME=$(FLOW_HOME) \
                $(LAYOUT_TOOL) -threads $(VIEWS_THREADS) -exit

VIEWS_GDS       = $(VIEWS_DIR)/gds/puku_rng.gds
VIEWS_LEF       = $(VIEWS_DIR)/lef/puku_rng.lef
VIEWS_NETLIST   = $(VIEWS_DIR)/verilog/puku_rng.v
VIEWS_PG        = $(VIEWS_DIR)/verilog/puku_rng.pg.v
VIEWS_SPEF      = $(VIEWS_DIR)/spef/puku_rng.spef
VIEWS_SDC       = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/puku_rng_$(mode).sdc)
VIEWS_LIB_FUNC  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/puku_rng_$(corner).lib)
VIEWS_LIB_SHIFT = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/puku_rng_shift_$(corner).lib)
VIEWS_LIBERTY   = $(VIEWS_LIB_FUNC) $(VIEWS_LIB_SHIFT)
VIEWS_ALL       = $(VIEWS_GDS) $(VIEWS_LEF) $(VIEWS_NETLIST) $(VIEWS_PG) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY)

.PHONY: views views-check views-check-faults views-clean

views: $(VIEWS_DIR)/SHA256SUMS

# ------------------------------------------------------------------------------
# GDS, abstract and netlists
# ------------------------------------------------------------------------------

# The final stage has merged the SRAMs into this GDS already.
$(VIEWS_GDS): $(VIEWS_SOURCE)/puku_rng.gds flow/views_gds.py
	mkdir -p $(dir $@)
	$(VIEWS_PYTHON) flow/views_gds.py --gds $< --out $@

$(VIEWS_WORK)/puku_rng.raw.lef $(VIEWS_NETLIST) $(VIEWS_PG) &: flow/views_abstract.tcl $(VIEWS_LOAD)
	mkdir -p $(VIEWS_WORK) $(dir $(VIEWS_NETLIST))
	VIEWS_RAW_LEF=$(abspath $(VIEWS_WORK)/puku_rng.raw.lef) VIEWS_NETLIST=$(abspath $(VIEWS_NETLIST)) \
	  VIEWS_PG_NETLIST=$(abspath $(VIEWS_PG)) $(VIEWS_RUN) flow/views_abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/abstract.log; false)

$(VIEWS_LEF): $(VIEWS_WORK)/puku_rng.raw.lef flow/views_lef.py
	mkdir -p $(dir $@)
	python3 flow/views_lef.py --raw $< --out $@

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's calibrated extraction rules and the flow's platform hold one rule
# set. The kit's own min, nom and max rules from open tools read 2.2 to 2.8
# times the calibrated capacitance on this layout, so they make no corners.
$(VIEWS_SPEF): $(VIEWS_SOURCE)/puku_rng.spef
	mkdir -p $(dir $@)
	cp $< $@
	@echo "one extraction rule set (the calibrated nominal set of the kit, as the flow's platform holds it):"
	@echo "$@ serves the slow, typical and fast corners alike"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from a register near the mean clock arrival, which
# the sign-off command's SDC procedures find in the layout. Its pin is written
# into each copy.
$(VIEWS_WORK)/arrivals_%.tsv: constraints/puku_rng_%.sdc $(wildcard constraints/*.sdc) flow/views_arrival.tcl $(VIEWS_LOAD) \
  $(VIEWS_SOURCE)/puku_rng.spef
	mkdir -p $(VIEWS_WORK)
	VIEWS_MODE_SDC=$(abspath $<) VIEWS_ARRIVALS=$(abspath $@) $(VIEWS_RUN) flow/views_arrival.tcl \
	  > $(VIEWS_WORK)/arrivals_$*.log 2>&1 || (tail -20 $(VIEWS_WORK)/arrivals_$*.log; false)
	grep -E "reference pin" $(VIEWS_WORK)/arrivals_$*.log

# Each mode's copy goes with a second one for its timing models, which leaves
# out the port driving cell.
$(VIEWS_DIR)/sdc/puku_rng_func.sdc $(VIEWS_WORK)/puku_rng_func_model.sdc &: $(VIEWS_WORK)/arrivals_func.tsv \
  $(wildcard constraints/*.sdc) flow/views_sdc.py
	python3 flow/views_sdc.py --sdc constraints/puku_rng_func.sdc --arrivals $< \
	  --out $(VIEWS_DIR)/sdc/puku_rng_func.sdc --model-out $(VIEWS_WORK)/puku_rng_func_model.sdc

$(VIEWS_DIR)/sdc/puku_rng_shift.sdc $(VIEWS_WORK)/puku_rng_shift_model.sdc &: $(VIEWS_WORK)/arrivals_shift.tsv \
  $(wildcard constraints/*.sdc) flow/views_sdc.py
	python3 flow/views_sdc.py --sdc constraints/puku_rng_shift.sdc --arrivals $< \
	  --out $(VIEWS_DIR)/sdc/puku_rng_shift.sdc --model-out $(VIEWS_WORK)/puku_rng_shift_model.sdc

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# One session for each corner and mode: with several corners loaded, a model
# takes the slow corner's clock-to-output into the fast one. Each library is
# named after its file (puku_rng_shift_slow), and its cell is puku_rng.
define views_model
	mkdir -p $(dir $@)
	VIEWS_CORNER=$(2) VIEWS_MODEL_SDC=$(abspath $<) VIEWS_LIBRARY=$(notdir $(basename $@)) \
	  VIEWS_LIBERTY=$(abspath $@) $(VIEWS_RUN) flow/views_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/model_$(1)_$(2).log; false)
	grep -E "WARNING|ERROR" $(VIEWS_WORK)/model_$(1)_$(2).log || true
endef

$(VIEWS_LIB_FUNC): $(VIEWS_DIR)/lib/puku_rng_%.lib: $(VIEWS_WORK)/puku_rng_func_model.sdc flow/views_model.tcl \
  $(VIEWS_LOAD) $(VIEWS_SOURCE)/puku_rng.spef
	$(call views_model,func,$*)

$(VIEWS_LIB_SHIFT): $(VIEWS_DIR)/lib/puku_rng_shift_%.lib: $(VIEWS_WORK)/puku_rng_shift_model.sdc flow/views_model.tcl \
  $(VIEWS_LOAD) $(VIEWS_SOURCE)/puku_rng.spef
	$(call views_model,shift,$*)

$(VIEWS_DIR)/SHA256SUMS: $(VIEWS_ALL)
	cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_ALL)) > SHA256SUMS
	cd $(VIEWS_DIR) && ls -l $(patsubst $(VIEWS_DIR)/%,%,$(VIEWS_ALL))

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------

VIEWS_CHECK = $(VIEWS_PYTHON) tests/views/check.py --views $(VIEWS_DIR) --plan $(VIEWS_PLAN) \
              --out $(VIEWS_DIR)/check --threads $(VIEWS_THREADS)

views-check: views
	$(VIEWS_CHECK)

# Each planted fault must be caught by the check that it names.
views-check-faults: views
	$(VIEWS_CHECK) --faults tests/cases/views_faults.json

views-clean:
	rm -rf $(VIEWS_DIR)
