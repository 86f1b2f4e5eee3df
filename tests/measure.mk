# ==============================================================================
# measure.mk  Measurements of the assembled layout and equivalence
# ==============================================================================

MEASURE_DIR     = build/measure
MEASURE_THREADS ?= 2
MEASURE_TIMER   ?= $(LAYOUT_TOOL)

TOP_LAYOUT      ?= build/flow/routed/puku_rng
CHANNEL_LAYOUT  ?= build/channel/routed/puku_channel
TOP_CHAINS      ?= build/flow/reports/scan_chains.txt
CHANNEL_CHAINS  ?= build/channel/reports/scan_chains.txt

# Sign-off folders of each level whose parasitics/CORNER.spef replace the
# routed SPEF at that corner. Empty takes the flow's own SPEF of the corner
# beside the routed one (puku_channel_slow.spef), or else the routed SPEF.
TOP_PARASITICS     ?=
CHANNEL_PARASITICS ?=

FLAT_LAYOUT = --top-netlist $(TOP_LAYOUT).v --top-spef $(TOP_LAYOUT).spef \
              --channel-netlist $(CHANNEL_LAYOUT).v --channel-spef $(CHANNEL_LAYOUT).spef \
              $(if $(TOP_PARASITICS),--top-parasitics $(TOP_PARASITICS)) \
              $(if $(CHANNEL_PARASITICS),--channel-parasitics $(CHANNEL_PARASITICS)) \
              --threads $(MEASURE_THREADS) --timer "$(MEASURE_TIMER)"
CHANNEL_VIEWS = build/channel/views
BLOCK_VIEWS = --block-lef $(CHANNEL_VIEWS)/puku_channel.lef --block-lib $(CHANNEL_VIEWS)/puku_channel_slow.lib
NETLISTS    = --netlist $(TOP_LAYOUT).v --channel-netlist $(CHANNEL_LAYOUT).v
SCAN_LAYOUT = --design $(TOP_LAYOUT).v --chains $(TOP_CHAINS) \
              --channel-netlist $(CHANNEL_LAYOUT).v --channel-chains $(CHANNEL_CHAINS)

# ------------------------------------------------------------------------------
# Checks of the assembled layout
# ------------------------------------------------------------------------------

MEASURE_CHECKS = flat-timing clock-tree gray-bus annotation latency ta-latency utilization scan-shift four-state

.PHONY: measure measure-channel measure-faults $(addprefix measure-,$(MEASURE_CHECKS)) \
        measure-views measure-views-faults equiv equiv-channel equiv-top equiv-faults

measure-flat-timing:
	python3 tests/flat_timing/run.py $(FLAT_LAYOUT) --out $(MEASURE_DIR)/flat_timing

measure-clock-tree:
	python3 tests/clock_tree/run.py $(FLAT_LAYOUT) --out $(MEASURE_DIR)/clock_tree

measure-gray-bus:
	python3 tests/gray_bus/run.py $(FLAT_LAYOUT) --out $(MEASURE_DIR)/gray_bus

# Every routed net of both levels must extract whole.
measure-annotation:
	python3 tools/annotation.py --level channel --def $(CHANNEL_LAYOUT).def --out $(MEASURE_DIR)/annotation/channel \
	  --threads $(MEASURE_THREADS)
	python3 tools/annotation.py --level top --def $(TOP_LAYOUT).def $(BLOCK_VIEWS) --out $(MEASURE_DIR)/annotation/top \
	  --threads $(MEASURE_THREADS)

measure-latency:
	python3 tools/latency.py $(NETLISTS) --out $(MEASURE_DIR)/latency

measure-ta-latency:
	python3 tests/ta_latency/run.py $(NETLISTS) --out $(MEASURE_DIR)/ta_latency

measure-utilization:
	python3 tests/utilization/run.py --top-def $(TOP_LAYOUT).def --channel-def $(CHANNEL_LAYOUT).def \
	  --out $(MEASURE_DIR)/utilization

measure-scan-shift:
	python3 tools/scan_shift.py $(SCAN_LAYOUT) --out $(MEASURE_DIR)/scan_shift

measure-four-state:
	python3 tools/four_state.py $(NETLISTS) --out $(MEASURE_DIR)/four_state

# Every check runs, and the target fails after the last one if any failed.
measure:
	@failed=""; \
	for check in $(MEASURE_CHECKS); do \
	  $(MAKE) --no-print-directory measure-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "MEASURE FAIL$$failed"; exit 1; fi; \
	echo "MEASURE PASS $(words $(MEASURE_CHECKS)) checks"

# ------------------------------------------------------------------------------
# Channel level
# ------------------------------------------------------------------------------

measure-views:
	$(or $(PYTHON_EXE),python3) tests/views/channel.py --out $(MEASURE_DIR)/views --threads $(MEASURE_THREADS) \
	  --timer "$(MEASURE_TIMER)"

measure-channel:
	@failed=""; \
	$(MAKE) --no-print-directory measure-views || failed="$$failed views"; \
	python3 tests/utilization/run.py --top-def "" --channel-def $(CHANNEL_LAYOUT).def \
	  --out $(MEASURE_DIR)/utilization_channel || failed="$$failed utilization"; \
	if [ -n "$$failed" ]; then echo "MEASURE CHANNEL FAIL$$failed"; exit 1; fi; \
	echo "MEASURE CHANNEL PASS"

# ------------------------------------------------------------------------------
# Planted faults
# ------------------------------------------------------------------------------

# Each check measures the layout as built and then copies with its planted
# faults, and fails unless every fault is caught by the check that it names.
MEASURE_FAULTS = $(MEASURE_DIR)/faults

measure-views-faults:
	$(or $(PYTHON_EXE),python3) tests/views/channel.py --out $(MEASURE_FAULTS)/views --threads $(MEASURE_THREADS) \
	  --timer "$(MEASURE_TIMER)" --faults tests/cases/channel_views_faults.json

measure-faults:
	@failed=""; \
	python3 tests/flat_timing/run.py $(FLAT_LAYOUT) --out $(MEASURE_FAULTS)/flat_timing \
	  --faults tests/cases/flat_timing_faults.json || failed="$$failed flat-timing"; \
	python3 tests/clock_tree/run.py $(FLAT_LAYOUT) --out $(MEASURE_FAULTS)/clock_tree \
	  --faults tests/cases/clock_tree_faults.json || failed="$$failed clock-tree"; \
	python3 tests/gray_bus/run.py $(FLAT_LAYOUT) --out $(MEASURE_FAULTS)/gray_bus \
	  --faults tests/cases/gray_bus_faults.json || failed="$$failed gray-bus"; \
	python3 tools/annotation.py --level channel --def $(CHANNEL_LAYOUT).def --out $(MEASURE_FAULTS)/annotation_channel \
	  --threads $(MEASURE_THREADS) --cases tests/cases/annotation_faults.json || failed="$$failed annotation"; \
	python3 tools/annotation.py --level top --def $(TOP_LAYOUT).def $(BLOCK_VIEWS) --out $(MEASURE_FAULTS)/annotation_top \
	  --threads $(MEASURE_THREADS) --cases tests/cases/annotation_faults.json || failed="$$failed annotation"; \
	python3 tools/latency.py $(NETLISTS) --out $(MEASURE_FAULTS)/latency \
	  --cases tests/cases/latency_faults.json || failed="$$failed latency"; \
	python3 tests/ta_latency/run.py $(NETLISTS) --out $(MEASURE_FAULTS)/ta_latency \
	  --faults tests/cases/ta_latency_faults.json || failed="$$failed ta-latency"; \
	python3 tests/utilization/run.py --top-def $(TOP_LAYOUT).def --channel-def $(CHANNEL_LAYOUT).def \
	  --out $(MEASURE_FAULTS)/utilization --faults tests/cases/utilization_faults.json || failed="$$failed utilization"; \
	python3 tools/scan_shift.py $(SCAN_LAYOUT) --out $(MEASURE_FAULTS)/scan_shift \
	  --cases tests/cases/scan_shift_faults.json || failed="$$failed scan-shift"; \
	python3 tools/four_state.py $(NETLISTS) --out $(MEASURE_FAULTS)/four_state \
	  --cases tests/cases/four_state_faults.json || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory measure-views-faults || failed="$$failed views"; \
	$(MAKE) --no-print-directory equiv-faults || failed="$$failed equivalence"; \
	if [ -n "$$failed" ]; then echo "MEASURE FAULTS FAIL$$failed"; exit 1; fi; \
	echo "MEASURE FAULTS PASS"

# ------------------------------------------------------------------------------
# Equivalence of each level's last netlist with its RTL
# ------------------------------------------------------------------------------

EQUIV_BUDGET ?= 1800

equiv-channel:
	python3 tools/equiv.py --level channel --netlist $(CHANNEL_LAYOUT).v --out $(MEASURE_DIR)/equiv/channel \
	  --threads $(MEASURE_THREADS) --budget $(EQUIV_BUDGET)

equiv-top:
	python3 tools/equiv.py --level top --netlist $(TOP_LAYOUT).v --out $(MEASURE_DIR)/equiv/top \
	  --threads $(MEASURE_THREADS) --budget $(EQUIV_BUDGET)

equiv:
	@failed=""; \
	$(MAKE) --no-print-directory equiv-channel || failed="$$failed channel"; \
	$(MAKE) --no-print-directory equiv-top || failed="$$failed top"; \
	if [ -n "$$failed" ]; then echo "EQUIVALENCE FAIL$$failed"; exit 1; fi; \
	echo "EQUIVALENCE PASS channel and top"

# A gate swapped in a copy of each level's netlist must be found.
equiv-faults:
	@failed=""; \
	for level in channel top; do \
	  python3 tools/equiv.py --level $$level --netlist $$(if [ $$level = top ]; then echo $(TOP_LAYOUT).v; \
	    else echo $(CHANNEL_LAYOUT).v; fi) --cases tests/cases/equiv_faults.json \
	    --out $(MEASURE_FAULTS)/equiv_$$level --threads $(MEASURE_THREADS) --budget $(EQUIV_BUDGET) \
	    || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "EQUIVALENCE FAULTS FAIL$$failed"; exit 1; fi; \
	echo "EQUIVALENCE FAULTS PASS"
