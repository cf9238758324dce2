# POS monitor and error-injector block: build, test and sign-off entry points.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: all top cases model-check bench mutants xcheck capture-sim shift-sim early floorplan-check \
        targets images ci signoff signoff-tile signoff-top clean

all: tile-abstract top

# The top's stages in order, each from the database that the one before saved.
top: tile-abstract
	$(MAKE) top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final

# FLOW STAGES (synthesis, floorplan, placement, clock tree, routing, views, equivalence)
include tools/flow.mk
include tools/top.mk
include tools/equiv.mk
include tools/flat.mk
include tools/budgets.mk

# REFERENCE MODEL AND TEST CASES
cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

model-check:
	$(PYTHON) model/test_model.py

# FUNCTIONAL SIGN-OFF CHECKS ON THE SOURCES
# The top's settings name the tile's routed netlist as the tile's model, so the tile is built first.
bench: tile-final
	signoff run signoff/posm_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/bench-tile
	signoff run signoff/posm_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/bench-top

# TEST-MODE CHECKS
xcheck:
	scripts/xcheck.sh

# The routed netlists of both levels; the top's tiles are instances of the tile's netlist.
TILE_FINAL_NETLIST = build/tile/results/asap7/posm_tile/base/6_final.v
TOP_FINAL_NETLIST  = build/top/orfs/results/asap7/posm_top/base/6_final.v
PROCMON_MODEL      = views/posm_procmon_model.v

# Capture pulses of the RTL, of the routed tile alone and of the routed top with its eight tiles.
capture-sim: tile-final top-final
	$(PYTHON) scripts/capture_sim.py --work build/testmode/capture-rtl
	$(PYTHON) scripts/capture_sim.py --top posm_tile --source $(TILE_FINAL_NETLIST) --source $(PROCMON_MODEL) \
	  --find-probes --simulator fourstate --work build/testmode/capture-tile
	$(PYTHON) scripts/capture_sim.py --top posm_top --source $(TOP_FINAL_NETLIST) --source $(TILE_FINAL_NETLIST) \
	  --source $(PROCMON_MODEL) --find-probes --simulator fourstate --work build/testmode/capture-top

# Scan shift through every chain of the routed tile, and of the routed top with its eight tiles.
.PHONY: shift-sim-top
shift-sim: tile-final
	$(PYTHON) scripts/shift_sim.py --top posm_tile --netlist $(TILE_FINAL_NETLIST) \
	  --map build/tile/final/posm_tile_scan_map.tsv --work build/testmode/shift-tile

shift-sim-top: top-final
	$(PYTHON) scripts/shift_sim.py --top posm_top --netlist $(TOP_FINAL_NETLIST) --netlist $(TILE_FINAL_NETLIST) \
	  --map build/top/final/posm_top_scan_map.tsv --work build/testmode/shift-top

# CONSTRAINTS AND TAPS BEFORE ROUTING
# The top is judged on its synthesized netlist, which needs the tile's views.
early: tile-place tile-abstract top-synth
	signoff run signoff/posm_tile.toml --early build/tile/place/posm_tile.def -j $(SIGNOFF_JOBS) --out build/signoff/early-tile
	signoff run signoff/posm_top.toml --early build/top/synth/posm_top.v -j $(SIGNOFF_JOBS) --out build/signoff/early-top

# FLOORPLAN AND SCAN TARGETS OF THE PLACED TILE
floorplan-check: tile-place
	$(MAKE) tile-check-floorplan TILE_STAGE=3_place

# LAYOUT TARGETS THAT SIGN-OFF DOES NOT MEASURE
ASAP7_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
# Both levels are measured before the verdict, so that a miss in the tile does not hide the top's.
targets: flat-clocks
	status=0; \
	$(PYTHON) scripts/measure_targets.py --level tile --def build/tile/final/posm_tile.def \
	  $(foreach lef,$(ASAP7_LEFS) views/posm_procmon.lef,--lef $(lef)) \
	  --clock-report $(FLAT_WORK)/clock_tile_SS.rpt || status=1; \
	$(PYTHON) scripts/measure_targets.py --level top --def build/top/final/posm_top.def \
	  $(foreach lef,$(ASAP7_LEFS) build/tile/final/posm_tile.lef,--lef $(lef)) \
	  --clock-report $(FLAT_WORK)/clock_top_SS.rpt || status=1; \
	exit $$status

# LAYOUT PICTURES FOR THE DOCUMENTS
# Scaled-down copies of the flow's pictures of the routed tile and top (ImageMagick).
images: tile-final top-final
	convert build/tile/final/posm_tile.png -resize 700x -colors 256 doc/images/posm_tile.png
	convert build/top/final/posm_top.png -resize 160x -colors 256 doc/images/posm_top.png

# CONTINUOUS INTEGRATION
# The flow runs through placement of the tile, whose placed netlist is proved equal to the RTL.
ci: bench model-check xcheck floorplan-check
	$(MAKE) tile-equiv EQ_STAGE=3_place
	$(MAKE) early

# SIGN-OFF OF BOTH LEVELS, FROM A CLEAN CHECKOUT TO GDS
# Each level is judged in full, and its drop analysis again in shift mode, on the busiest quarter
# of a shift cycle. The project's own scripts follow.
signoff-tile: tile-abstract
	signoff run signoff/posm_tile.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/posm_tile_shift_ir.toml --only power,ir --out build/signoff/tile-shift-ir -j $(SIGNOFF_JOBS)

signoff-top: top signoff-tile
	signoff run signoff/posm_top.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/posm_top_shift_ir.toml --only power,ir --out build/signoff/top-shift-ir -j $(SIGNOFF_JOBS)

signoff: signoff-top
	$(MAKE) -k tile-equiv top-equiv shift-sim shift-sim-top capture-sim xcheck targets flat-timing tile-budgets

clean:
	rm -rf build/tile build/top build/signoff build/equiv
