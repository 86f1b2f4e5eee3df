# ==============================================================================
# flow.mk  Placed picture and floorplan checks
# ==============================================================================

FLOW_BUILD ?= build/flow

PLACED_DEF     ?= $(FLOW_BUILD)/placed.def
PLACED_PICTURE  = $(FLOW_BUILD)/placed.png
FLOORPLAN_PLAN  = $(FLOW_BUILD)/floorplan/floorplan.json
CHANNEL_SCAN_CHAINS ?= build/channel/reports/scan_chains.txt

ROUTED_DEF      = $(FLOW_BUILD)/routed/puku_rng.def
ROUTED_PICTURE  = $(FLOW_BUILD)/routed.png

.PHONY: placed-picture routed-picture floorplan-check floorplan-check-faults

$(PLACED_PICTURE): $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(abspath $(PLACED_DEF)) PICTURE=$(abspath $@) \
	  CHANNEL_LEF=$(abspath $(CHANNEL_LEF)) \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1

placed-picture: $(PLACED_PICTURE)

$(ROUTED_PICTURE): $(ROUTED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(abspath $(ROUTED_DEF)) PICTURE=$(abspath $@) \
	  CHANNEL_LEF=$(abspath $(CHANNEL_LEF)) \
	  openroad -exit flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1

routed-picture: $(ROUTED_PICTURE)

floorplan-check:
	python3 tests/floorplan_check/check.py --def $(PLACED_DEF) --plan $(FLOORPLAN_PLAN) \
	  --channel-chains $(CHANNEL_SCAN_CHAINS)

# Each planted fault must be caught by the check that it names.
floorplan-check-faults:
	python3 tests/floorplan_check/check.py --def $(PLACED_DEF) --plan $(FLOORPLAN_PLAN) \
	  --channel-chains $(CHANNEL_SCAN_CHAINS) --faults tests/cases/floorplan_faults.json
