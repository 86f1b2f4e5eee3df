# ==============================================================================
# Makefile  Build, test and sign-off targets of the tracker
# ==============================================================================

SHELL  := /bin/bash
CONFIG := signoff/puku_rng.toml

include tools/tools.mk
include tools/sim.mk
include flow/flow.mk
include flow/views.mk

.PHONY: all lint model unit bench function early layout-checks measure feed-points feed-points-check readme-picture ci signoff clean

all: place

# ------------------------------------------------------------------------------
# RTL and models
# ------------------------------------------------------------------------------

lint:
	mkdir -p build/checks
	$(LINT) $(RTL_FILES) $(KIT_MODELS) > build/checks/lint.log 2>&1 || true
	grep -E "^%(Error|Warning)" build/checks/lint.log | grep -v -E "sg13g2_stdcell|RM_IHPSG13" || true
	! grep -q "^%Error" build/checks/lint.log

model:
	cd model && for unit in code_gen coast channel deskew acq; do \
	  python3 -m puku_model.$$unit --selftest || exit 1; \
	done

unit:
	for script in tests/unit/*/run*; do bash $$script || exit 1; done

bench:
	$(BENCH_RUN)

# ------------------------------------------------------------------------------
# Sign-off checks
# ------------------------------------------------------------------------------

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 12 --out build/checks/function

early: place
	signoff run $(CONFIG) --early $(PLACED_DEF) --out build/checks/early

floorplan-check floorplan-check-faults placed-picture: place

# The routed layout's macros, grid, wires and slack. A miss fails unless
# signoff/pending lists it. The constraints are checked by the early run, on
# the same SDC.
layout-checks: final feed-points-check
	signoff run $(CONFIG) --only placement,macros,grid,routing,slack -j 12 --out build/checks/layout

# ------------------------------------------------------------------------------
# Own measurements on the routed layout
# ------------------------------------------------------------------------------

ROUTED  = build/flow/routed
MEASURE = build/measure

measure: final
	python3 tools/four_state.py --netlist $(ROUTED)/puku_rng.v --out $(MEASURE)/four_state
	python3 tools/scan_shift.py --design $(ROUTED)/puku_rng.v --chains build/flow/reports/scan_chains.txt \
	  --out $(MEASURE)/scan_shift
	python3 tests/gray_bus/run.py --def $(ROUTED)/puku_rng.def --spef $(ROUTED)/puku_rng.spef --out $(MEASURE)/gray_bus
	python3 tests/clock_tree/run.py --def $(ROUTED)/puku_rng.def --spef $(ROUTED)/puku_rng.spef --out $(MEASURE)/clock_tree
	python3 tools/annotation.py --def $(ROUTED)/puku_rng.def --out $(MEASURE)/annotation
	python3 tools/latency.py --cases tests/cases/latency_faults.json
	python3 tests/ta_latency/run.py --faults tests/cases/ta_latency_faults.json
	python3 tests/utilization/run.py

# The chip's feed points follow the block's TopMetal1 straps. Sign-off reads
# the committed copy, which must be the one that the routed layout gives.
feed-points: final
	python3 flow/feed_points.py --def $(ROUTED)/puku_rng.def --out signoff/puku_rng.feeds.toml

feed-points-check: final
	mkdir -p build/checks
	python3 flow/feed_points.py --def $(ROUTED)/puku_rng.def --out build/checks/puku_rng.feeds.toml
	cmp build/checks/puku_rng.feeds.toml signoff/puku_rng.feeds.toml || \
	  (echo "signoff/puku_rng.feeds.toml does not follow the routed layout: run make feed-points"; false)

# The README's pictures are the placed and routed pictures reduced to 900
# pixels and 32 colours.
readme-picture: placed-picture routed-picture
	mkdir -p doc/images
	convert $(PLACED_PICTURE) -resize 900x -colors 32 doc/images/puku_rng_placed.png
	convert $(ROUTED_PICTURE) -resize 900x -colors 32 doc/images/puku_rng_routed.png

# From a clean checkout: the layout to GDS with every sign-off check and the
# project's own measurements, then the hand-off views and their check.
signoff: final feed-points-check
	signoff run $(CONFIG) --out build/signoff/puku_rng
	$(MAKE) measure
	$(MAKE) views views-check

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# The sign-off's function checks need only the sources, so they run beside
# the flow.
ci:
	python3 tests/ci_steps.py \
	  "reference models=$(MAKE) model" \
	  "unit testbenches=$(MAKE) unit" \
	  "lock, design, bench, coverage and mutants=&$(MAKE) function" \
	  "flow through placement=$(MAKE) place" \
	  "early constraints=$(MAKE) early" \
	  "floorplan and scan targets=$(MAKE) floorplan-check" \
	  "floorplan check fails on planted faults=$(MAKE) floorplan-check-faults" \
	  "flow through detailed routing to GDS=$(MAKE) final" \
	  "layout checks=$(MAKE) layout-checks" \
	  "equivalence of the routed netlist=$(MAKE) equiv"

clean:
	rm -rf build/checks build/flow
