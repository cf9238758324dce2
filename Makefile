# POS monitor and error-injector block: build, test and sign-off entry points.

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF_JOBS ?= 4

.PHONY: all top cases model-check bench mutants xcheck capture-sim shift-sim early floorplan-check \
        bridge-stress bridge-stress-near-clocks mutant-formal bridge-formal \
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
include tools/mutants.mk
include tools/views.mk
include tools/abstract.mk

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

# APB BRIDGE UNDER RESETS
# Random resets of either domain against back-to-back reads and writes through one tile's bridge,
# with the specified core clock and with core clocks near and below the 10 ns APB clock, each in a
# work folder of its own.
BRIDGE_STRESS_SEEDS ?= 200
BRIDGE_STRESS_NEAR_PERIODS ?= 10000 13000 25000 100000

bridge-stress:
	BRIDGE_STRESS_WORK=build/testmode/bridge_stress_909 scripts/bridge_stress.sh $(BRIDGE_STRESS_SEEDS) 909

bridge-stress-near-clocks:
	status=0; \
	for period in $(BRIDGE_STRESS_NEAR_PERIODS); do \
	  BRIDGE_STRESS_WORK=build/testmode/bridge_stress_$$period scripts/bridge_stress.sh $(BRIDGE_STRESS_SEEDS) $$period \
	    || status=1; \
	done; \
	exit $$status

# SURVIVING MUTANTS
# The top's sign-off mutant run left two survivors. mutant-equiv (tools/mutants.mk) proves the
# injector's. mutant-formal proves the bridge's, from a start of zeros, in two parts that must
# both pass. Task lemma sets the bridge, register file and reset synchronizers of one tile beside
# the same path with the mutated bridge, on free inputs and free reset timing with 10 to 12 core
# edges in each APB period, and proves that both give the register file the same request, and
# the same address in the two cycles that read it. Task regs proves that two register files given
# such requests give the same outputs. bridge-formal runs the lemma and the whole comparison with
# free clocks.
MUTANT_FORMAL_WORK    = build/mutants/107_formal
MUTANT_FORMAL_PATCH  ?= tests/mutants/107.patch
MUTANT_FORMAL_TASKS  ?= lemma regs
MUTANT_FORMAL_SECONDS ?= 5400

mutant-formal:
	rm -rf $(MUTANT_FORMAL_WORK) && mkdir -p $(MUTANT_FORMAL_WORK)/mutant/rtl $(MUTANT_FORMAL_WORK)/src
	cp rtl/*.sv $(MUTANT_FORMAL_WORK)/mutant/rtl/
	patch -d $(MUTANT_FORMAL_WORK)/mutant -p1 --no-backup-if-mismatch < $(MUTANT_FORMAL_PATCH)
	cp rtl/*.sv tests/bridge/*.sv tests/bridge/*.v tests/bridge/posm_mutant_miter.sby $(MUTANT_FORMAL_WORK)/src/
	sed 's/\<posm_apb_bridge\>/posm_apb_bridge_mutant/' $(MUTANT_FORMAL_WORK)/mutant/rtl/posm_apb_bridge.sv \
	  > $(MUTANT_FORMAL_WORK)/src/posm_apb_bridge_mutant.sv
	sed 's/\<posm_apb_bridge\>/posm_apb_bridge_mutant/; s/\<posm_regs_path\>/posm_regs_path_mutant/' \
	  tests/bridge/posm_regs_path.sv > $(MUTANT_FORMAL_WORK)/src/posm_regs_path_mutant.sv
	for task in $(MUTANT_FORMAL_TASKS); do \
	  cp -r $(MUTANT_FORMAL_WORK)/src $(MUTANT_FORMAL_WORK)/$$task; \
	  (cd $(MUTANT_FORMAL_WORK)/$$task && timeout $(MUTANT_FORMAL_SECONDS) sby -f posm_mutant_miter.sby $$task \
	    > ../$$task.log 2>&1) & \
	done; \
	wait; \
	status=0; \
	for task in $(MUTANT_FORMAL_TASKS); do \
	  echo "mutant-formal: task $$task:"; \
	  grep "DONE\|failed assertion\|Elapsed clock" $(MUTANT_FORMAL_WORK)/$$task.log | tail -3; \
	  grep -q "DONE (PASS" $(MUTANT_FORMAL_WORK)/$$task.log || status=1; \
	done; \
	exit $$status

# The bridge's handshake at any clock ratio: the same proofs with free clocks, so that either clock
# may be the faster and their edges fall in any order.
BRIDGE_FORMAL_SECONDS ?= 7200

bridge-formal:
	$(MAKE) mutant-formal MUTANT_FORMAL_WORK=build/mutants/107_any_ratio \
	  MUTANT_FORMAL_TASKS="lemma_any_ratio any_ratio" MUTANT_FORMAL_SECONDS=$(BRIDGE_FORMAL_SECONDS)

# EVIDENCE FOR THE SURVIVING MUTANTS
# Each survivor of the sign-off mutant runs that no bench case catches is settled here, as the
# verification plan lists them: state searches that show the mutated state unreachable, proofs that
# the mutant changes no output, and the bridge's stress bench, which must fail every seed on each
# of the link-up mutants.
SURVIVOR_WORK           = build/mutants/survivors
SURVIVOR_STRESS_PATCHES = tests/mutants/21_link_inverted.patch tests/mutants/91_live_early.patch \
                          tests/mutants/95_live_inverted.patch
SURVIVOR_STRESS_SEEDS  ?= 20

.PHONY: survivors survivor-searches survivor-proofs survivor-stress

survivors: survivor-searches survivor-proofs survivor-stress

survivor-searches:
	$(PYTHON) tests/mutants/2_lane_start.py 10
	$(PYTHON) tests/mutants/3_lane_position.py 8
	$(PYTHON) tests/mutants/8_open_offset.py 8

survivor-proofs:
	$(MAKE) mutant-equiv MUTANT_PATCH=tests/mutants/20_clamp.patch
	$(MAKE) mutant-equiv MUTANT_PATCH=tests/mutants/102_entry_valid.patch MUTANT_TOP=posm_fcs_regen \
	  MUTANT_RTL="rtl/posm_pkg.sv rtl/posm_front_pkg.sv rtl/posm_crc_loop.sv rtl/posm_fcs_regen.sv"
	$(MAKE) mutant-formal MUTANT_FORMAL_PATCH=tests/mutants/17_outstanding.patch \
	  MUTANT_FORMAL_WORK=build/mutants/17_formal

survivor-stress:
	status=0; \
	for patch in $(SURVIVOR_STRESS_PATCHES); do \
	  name=$$(basename $$patch .patch); copy=$(SURVIVOR_WORK)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy/scripts $$copy/tools && \
	  cp -r rtl tests $$copy/ && cp scripts/bridge_stress.sh $$copy/scripts/ && \
	  cp tools/fourstate_sim.sh $$copy/tools/ && \
	  patch -d $$copy -p1 --no-backup-if-mismatch -s < $$patch || { status=1; continue; }; \
	  BRIDGE_STRESS_WORK=$$copy/stress $$copy/scripts/bridge_stress.sh $(SURVIVOR_STRESS_SEEDS) 909 \
	    > $$copy/stress.log 2>&1; \
	  summary=$$(grep "^bridge-stress: [0-9]* of" $$copy/stress.log); \
	  caught=$$(grep -l "^ERROR: .*posm_bridge_stress_tb.sv" $$copy/stress/seed_*.log 2>/dev/null | wc -l); \
	  echo "survivor-stress: $$name: $${summary:-no verdict line}; $$caught seeds stopped by the bench's checks"; \
	  echo "$$summary" | grep -q "^bridge-stress: 0 of $(SURVIVOR_STRESS_SEEDS) seeds pass" || status=1; \
	  [ $$caught -eq $(SURVIVOR_STRESS_SEEDS) ] || status=1; \
	done; \
	exit $$status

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
# Scaled-down copies of the flow's pictures of the routed tile and top (ImageMagick). The top's die
# is turned on its side, north to the left, so that the tile column, the channels and the strip
# show at a readable scale, and a close-up at mid-height shows the cross-connect.
images: tile-final top-final
	convert build/tile/final/posm_tile.png -resize 700x -colors 256 doc/images/posm_tile.png
	convert build/top/final/posm_top.png -rotate -90 -resize 1600x -colors 256 doc/images/posm_top.png
	convert build/top/final/posm_top_middle.png -resize 1000x -colors 256 doc/images/posm_top_middle.png

# SCAN CHAIN MAP
# The generator of the chain and stagger-group map in the hand-off views, on small netlists made by
# hand and on bad copies of them.
.PHONY: chain-map-test
chain-map-test:
	tests/chain_map/run.sh

# CONTINUOUS INTEGRATION
# The flow runs through placement of the tile, whose placed netlist is proved equal to the RTL.
ci: bench model-check xcheck bridge-stress mutant-equiv floorplan-check chain-map-test
	$(MAKE) tile-equiv EQ_STAGE=3_place
	$(MAKE) early

# SIGN-OFF OF BOTH LEVELS, FROM A CLEAN CHECKOUT TO GDS
# Each level is judged in full, and its drop analysis again in shift mode, on the busiest quarter
# of a shift cycle. SIGNOFF_RUN_FLAGS = --release applies the release bars to both whole runs.
SIGNOFF_RUN_FLAGS ?=
SIGNOFF_LOGS      = build/signoff-logs

.PHONY: signoff-tile-run signoff-top-run release

signoff-tile-run:
	signoff run signoff/posm_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)
	signoff run signoff/posm_tile_shift_ir.toml --only power,ir --out build/signoff/tile-shift-ir -j $(SIGNOFF_JOBS)

signoff-top-run:
	signoff run signoff/posm_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS)
	signoff run signoff/posm_top_shift_ir.toml --only power,ir --out build/signoff/top-shift-ir -j $(SIGNOFF_JOBS)

signoff-tile: tile-abstract
	$(MAKE) signoff-tile-run

signoff-top: top signoff-tile
	$(MAKE) signoff-top-run

# The proofs and benches that need no layout start at once and run beside the layout and the
# sign-off runs. The top's layout is built while the tile is judged. The scripts on the routed
# levels come last, with the layouts taken as built (-o), so that no flow stage runs twice.
# The layout and sign-off steps run at a lower priority than the proofs, so that each proof, a
# single process, keeps a core of its own.
SIGNOFF_NICE    = nice -n 10
SIGNOFF_PROOFS  = bridge-formal mutant-formal survivors mutant-equiv bridge-stress bridge-stress-near-clocks xcheck
SIGNOFF_SCRIPTS = tile-equiv top-equiv shift-sim shift-sim-top capture-sim targets flat-timing tile-budgets \
                  abstract-check
SIGNOFF_PARALLEL ?= 3

signoff:
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(MAKE) -k -j $(SIGNOFF_PARALLEL) $(SIGNOFF_PROOFS) > $(SIGNOFF_LOGS)/proofs.log 2>&1 & proofs=$$!; \
	$(SIGNOFF_NICE) $(MAKE) tile-abstract || status=1; \
	$(SIGNOFF_NICE) $(MAKE) top > $(SIGNOFF_LOGS)/top.log 2>&1 & top=$$!; \
	$(SIGNOFF_NICE) $(MAKE) signoff-tile-run || status=1; \
	wait $$top || { status=1; tail -30 $(SIGNOFF_LOGS)/top.log; }; \
	$(SIGNOFF_NICE) $(MAKE) signoff-top-run || status=1; \
	$(SIGNOFF_NICE) $(MAKE) -k -j $(SIGNOFF_PARALLEL) -o tile-final -o top-final $(SIGNOFF_SCRIPTS) || status=1; \
	$(SIGNOFF_NICE) $(MAKE) views || status=1; \
	wait $$proofs || status=1; \
	grep -E "^(bridge-stress|survivor-stress|mutant-equiv|mutant-formal|lane|xcheck|make.*Error)" \
	  $(SIGNOFF_LOGS)/proofs.log; \
	echo "make signoff: $$([ $$status -eq 0 ] && echo every step passed || echo a step failed)"; \
	exit $$status

# A release: the same from an empty build folder, with the release bars on both whole runs.
release:
	test ! -e build/tile && test ! -e build/top && test ! -e build/signoff || \
	  { echo "release: the build folder is not empty"; exit 1; }
	$(MAKE) signoff SIGNOFF_RUN_FLAGS=--release

clean:
	rm -rf build/tile build/top build/signoff build/equiv
