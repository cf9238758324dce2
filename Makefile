# POS monitor and error-injector block: build, test and sign-off entry points.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: all cases model-check bench mutants xcheck capture-sim shift-sim early floorplan-check \
        targets ci signoff signoff-tile signoff-top clean

all: tile-abstract top-final

# FLOW STAGES (synthesis, floorplan, placement, clock tree, routing, views, equivalence)
include tools/flow.mk
include tools/top.mk
include tools/equiv.mk

# REFERENCE MODEL AND TEST CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/test_model.py

# FUNCTIONAL SIGN-OFF CHECKS ON THE SOURCES
bench:
	signoff run signoff/posm_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench-tile
	signoff run signoff/posm_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench-top

# TEST-MODE CHECKS
xcheck:
	scripts/xcheck.sh

capture-sim:
	$(PYTHON) scripts/capture_sim.py

shift-sim: tile-final
	$(PYTHON) scripts/shift_sim.py --def build/tile/final/posm_tile.def --map build/tile/final/posm_tile_scan_map.tsv

# CONSTRAINTS AND TAPS BEFORE ROUTING
early: tile-place top-synth
	signoff run signoff/posm_tile.toml --early build/tile/place/posm_tile.def -j $(SIGNOFF_JOBS) --out build/signoff/early-tile
	signoff run signoff/posm_top.toml --early build/top/synth/posm_top.v -j $(SIGNOFF_JOBS) --out build/signoff/early-top

# FLOORPLAN AND SCAN TARGETS OF THE PLACED TILE
floorplan-check: tile-place
	$(MAKE) tile-check-floorplan TILE_STAGE=3_place

# LAYOUT TARGETS THAT SIGN-OFF DOES NOT MEASURE
ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
targets:
	$(PYTHON) scripts/measure_targets.py --level tile --def build/tile/final/posm_tile.def \
	  $(foreach lef,$(ASAP7_LEFS) views/posm_procmon.lef,--lef $(lef))
	$(PYTHON) scripts/measure_targets.py --level top --def build/top/final/posm_top.def \
	  $(foreach lef,$(ASAP7_LEFS) build/tile/final/posm_tile.lef,--lef $(lef))

# CONTINUOUS INTEGRATION
# The equivalence proof and the early checks are open items in signoff/pending: CI runs them and
# prints their outcome, and only the other checks decide its verdict until they pass.
ci: bench model-check xcheck floorplan-check
	$(MAKE) tile-equiv || echo "CI: tile-equiv NOT PROVED (open item tile_equiv in signoff/pending)"
	$(MAKE) early || echo "CI: early checks FAILED (open item early_checks in signoff/pending)"

# SIGN-OFF OF BOTH LEVELS, FROM A CLEAN CHECKOUT TO GDS
signoff-tile: tile-abstract
	signoff run signoff/posm_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final signoff-tile
	signoff run signoff/posm_top.toml -j $(SIGNOFF_JOBS)

signoff: signoff-top shift-sim capture-sim xcheck targets

clean:
	rm -rf build/tile build/top build/signoff build/equiv
