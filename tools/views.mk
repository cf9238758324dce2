SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

# SETTINGS
# The target has no prerequisites, so that it never starts a layout stage. The recipe empties the
# views folder and then checks that its inputs are there, so a failed run leaves no manifest.
VIEWS_OUT        := build/views
VIEWS_WORK       := build/views-work
VIEWS_LAYPNR     ?= $(shell command -v laypnr)
VIEWS_JOBS       ?= 4
VIEWS_THREADS    ?= 1
VIEWS_TIMEOUT    ?= 600
VIEWS_CHAIN_MAP  ?= 1
VIEWS_CORNERS    := ss tt ff
VIEWS_MODES      := func capture shift
VIEWS_CLOCKS     := core_clk apb_clk shift_clk[0] shift_clk[1] shift_clk[2] shift_clk[3]

VIEWS_TILE_FINAL   ?= build/tile/final
VIEWS_TILE_SPEF    ?= build/signoff/posm_tile/parasitics
VIEWS_TILE_PIN     ?= tx_data[0]
VIEWS_TOP_BASE     ?= build/top/orfs/results/asap7/posm_top/base
VIEWS_TOP_FINAL    ?= build/top/final
VIEWS_TOP_SPEF     ?= build/signoff/posm_top/parasitics
VIEWS_TOP_PIN      ?= tx0_data[0]
VIEWS_PROCMON      ?= views

# The tile's Liberty views are named slow, typical and fast, and sign-off's extractions SS, TT and FF.
views_tile_lib = $(VIEWS_TILE_FINAL)/posm_tile_$(if $(filter ss,$(1)),slow,$(if $(filter tt,$(1)),typical,fast)).lib
views_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# INPUTS
VIEWS_INPUTS = $(VIEWS_TILE_FINAL)/posm_tile.gds $(VIEWS_TILE_FINAL)/posm_tile.lef \
  $(VIEWS_TILE_FINAL)/posm_tile.def $(VIEWS_TILE_FINAL)/posm_tile.v $(VIEWS_TILE_FINAL)/posm_tile_scan_map.tsv \
  $(foreach corner,$(VIEWS_CORNERS),$(call views_tile_lib,$(corner)) \
    $(VIEWS_TILE_SPEF)/$(call views_upper,$(corner)).spef $(VIEWS_TOP_SPEF)/$(call views_upper,$(corner)).spef \
    $(VIEWS_PROCMON)/posm_procmon_$(corner).lib) \
  $(VIEWS_TOP_FINAL)/posm_top.gds $(VIEWS_TOP_FINAL)/posm_top.def $(VIEWS_TOP_FINAL)/posm_top_scan_map.tsv \
  $(VIEWS_TOP_BASE)/6_final.odb $(VIEWS_TOP_BASE)/6_final.v $(VIEWS_TOP_BASE)/6_final.sdc \
  $(foreach mode,$(VIEWS_MODES),constraints/posm_tile_$(mode).sdc constraints/posm_top_$(mode).sdc) \
  scripts/top_abstract.tcl scripts/views_manifest.py $(if $(filter 1,$(VIEWS_CHAIN_MAP)),scripts/chain_map.py)

# OUTPUTS
VIEWS_CHAIN_FILES = $(foreach level,$(1),$(foreach table,chains chain_lengths unchained,posm_$(level)/posm_$(level)_$(table).tsv))
VIEWS_EXPECTED = posm_tile/posm_tile.gds posm_tile/posm_tile.lef posm_tile/posm_tile.v \
  posm_top/posm_top.gds posm_top/posm_top.lef posm_top/posm_top.v \
  $(foreach level,tile top,$(foreach corner,$(VIEWS_CORNERS),posm_$(level)/posm_$(level)_$(corner).lib \
    posm_$(level)/posm_$(level)_$(corner).spef) \
    $(foreach mode,$(VIEWS_MODES),posm_$(level)/posm_$(level)_$(mode).sdc)) \
  $(if $(filter 1,$(VIEWS_CHAIN_MAP)),$(call VIEWS_CHAIN_FILES,tile top))
# Where each file comes from: the make target that built it, or the committed constraints.
VIEWS_ORIGINS = posm_tile/posm_tile.gds=tile-final posm_tile/posm_tile.v=tile-final \
  posm_tile/posm_tile.lef=tile-abstract posm_tile/*.lib=tile-abstract posm_tile/*.spef=signoff-tile-run \
  posm_top/posm_top.gds=top-final posm_top/posm_top.v=top-final posm_top/posm_top.lef=views \
  posm_top/*.lib=views posm_top/*.spef=signoff-top-run *.sdc=constraints *.tsv=views
VIEWS_TOP_ABSTRACTS = $(VIEWS_OUT)/posm_top/posm_top.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/posm_top/posm_top_$(corner).lib)

.PHONY: views

# HAND-OFF VIEWS OF BOTH LEVELS
views:
	rm -rf $(VIEWS_OUT) $(VIEWS_WORK)
	test -x "$(VIEWS_LAYPNR)" || { echo "views: laypnr is not installed"; exit 1; }
	test -d "$(FLOW_HOME)/platforms/asap7/lib/NLDM" || { echo "views: no ASAP7 libraries under FLOW_HOME=$(FLOW_HOME)"; exit 1; }
	for file in $(VIEWS_INPUTS); do \
	  test -s $$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done
	mkdir -p $(VIEWS_OUT)/posm_tile $(VIEWS_OUT)/posm_top $(VIEWS_WORK)

	# TILE
	cp $(VIEWS_TILE_FINAL)/posm_tile.gds $(VIEWS_TILE_FINAL)/posm_tile.lef $(VIEWS_TILE_FINAL)/posm_tile.v \
	  $(VIEWS_OUT)/posm_tile/
	$(foreach corner,$(VIEWS_CORNERS),cp $(call views_tile_lib,$(corner)) $(VIEWS_OUT)/posm_tile/posm_tile_$(corner).lib && \
	  cp $(VIEWS_TILE_SPEF)/$(call views_upper,$(corner)).spef $(VIEWS_OUT)/posm_tile/posm_tile_$(corner).spef &&) true
	$(foreach mode,$(VIEWS_MODES),cp constraints/posm_tile_$(mode).sdc $(VIEWS_OUT)/posm_tile/ &&) true

	# TOP
	cp $(VIEWS_TOP_FINAL)/posm_top.gds $(VIEWS_OUT)/posm_top/posm_top.gds
	cp $(VIEWS_TOP_BASE)/6_final.v $(VIEWS_OUT)/posm_top/posm_top.v
	$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_TOP_SPEF)/$(call views_upper,$(corner)).spef \
	  $(VIEWS_OUT)/posm_top/posm_top_$(corner).spef &&) true
	$(foreach mode,$(VIEWS_MODES),cp constraints/posm_top_$(mode).sdc $(VIEWS_OUT)/posm_top/ &&) true
	$(MAKE) --no-print-directory -f tools/views.mk -j $(VIEWS_JOBS) $(VIEWS_TOP_ABSTRACTS)

	# CHAIN MAPS
	if [ "$(VIEWS_CHAIN_MAP)" = 1 ]; then \
	  $(PYTHON) scripts/chain_map.py --level tile --scan-map $(VIEWS_TILE_FINAL)/posm_tile_scan_map.tsv \
	    --netlist $(VIEWS_TILE_FINAL)/posm_tile.v --out-dir $(VIEWS_OUT)/posm_tile && \
	  $(PYTHON) scripts/chain_map.py --level top --scan-map $(VIEWS_TOP_FINAL)/posm_top_scan_map.tsv \
	    --netlist $(VIEWS_TOP_BASE)/6_final.v --netlist $(VIEWS_TILE_FINAL)/posm_tile.v \
	    --out-dir $(VIEWS_OUT)/posm_top; \
	else \
	  echo "views: chain maps left out, VIEWS_CHAIN_MAP=$(VIEWS_CHAIN_MAP)"; \
	fi

	# CHECKS
	$(PYTHON) scripts/views_manifest.py lef --lef $(VIEWS_OUT)/posm_tile/posm_tile.lef \
	  --def $(VIEWS_TILE_FINAL)/posm_tile.def --supply VDD VSS --supply-layer M6 --signal-layers M4 M5 \
	  --obstruction M1 M2 M3 M4 M5 M6
	$(PYTHON) scripts/views_manifest.py lef --lef $(VIEWS_OUT)/posm_top/posm_top.lef \
	  --def $(VIEWS_TOP_FINAL)/posm_top.def --supply VDD VSS --supply-layer M9 \
	  --obstruction M1 M2 M3 M4 M5 M6 M7 M8 M9
	$(foreach level,tile top,$(PYTHON) scripts/views_manifest.py liberty --cell posm_$(level) \
	  $(foreach corner,$(VIEWS_CORNERS),--view $(call views_upper,$(corner))=$(VIEWS_OUT)/posm_$(level)/posm_$(level)_$(corner).lib) \
	  $(foreach clock,$(VIEWS_CLOCKS),--require-clock '$(clock)') \
	  --clock core_clk --pin '$(if $(filter tile,$(level)),$(VIEWS_TILE_PIN),$(VIEWS_TOP_PIN))' \
	  --order SS FF --order SS TT --order TT FF &&) true

	# MANIFEST
	$(PYTHON) scripts/views_manifest.py manifest --root $(VIEWS_OUT) --target views --expect $(VIEWS_EXPECTED) \
	  $(foreach origin,$(VIEWS_ORIGINS),--origin $(subst =, ,$(origin)))

# TOP ABSTRACTS
# Called by the views target into the folder it has emptied, one layout session a view.
VIEWS_SESSION = FLOW_HOME=$(FLOW_HOME) ABSTRACT_ODB=$(VIEWS_TOP_BASE)/6_final.odb \
  ABSTRACT_NETLIST=$(VIEWS_TOP_BASE)/6_final.v ABSTRACT_SDC=$(VIEWS_TOP_BASE)/6_final.sdc ABSTRACT_WORK=$(VIEWS_WORK)

$(VIEWS_OUT)/posm_top/posm_top.lef:
	$(VIEWS_SESSION) ABSTRACT_VIEW=lef ABSTRACT_OUT=$@ \
	  timeout $(VIEWS_TIMEOUT) $(VIEWS_LAYPNR) -exit -threads $(VIEWS_THREADS) scripts/top_abstract.tcl \
	  > $(VIEWS_WORK)/top_abstract_lef.log 2>&1 || \
	  { status=$$?; tail -20 $(VIEWS_WORK)/top_abstract_lef.log; rm -f $@; \
	    echo "views: the LEF session ended with $$status, see $(VIEWS_WORK)/top_abstract_lef.log"; exit 1; }

$(VIEWS_OUT)/posm_top/posm_top_%.lib:
	$(VIEWS_SESSION) ABSTRACT_VIEW=$(call views_upper,$*) ABSTRACT_OUT=$@ \
	  ABSTRACT_TILE_LIB=$(call views_tile_lib,$*) ABSTRACT_PROCMON_LIB=$(VIEWS_PROCMON)/posm_procmon_$*.lib \
	  ABSTRACT_SPEF=$(VIEWS_TOP_SPEF)/$(call views_upper,$*).spef \
	  timeout $(VIEWS_TIMEOUT) $(VIEWS_LAYPNR) -exit -threads $(VIEWS_THREADS) scripts/top_abstract.tcl \
	  > $(VIEWS_WORK)/top_abstract_$*.log 2>&1 || \
	  { status=$$?; tail -20 $(VIEWS_WORK)/top_abstract_$*.log; rm -f $@; \
	    echo "views: the $(call views_upper,$*) session ended with $$status, see $(VIEWS_WORK)/top_abstract_$*.log"; exit 1; }
	grep -E "^(parasitics|constraints):|LPN-0006" $(VIEWS_WORK)/top_abstract_$*.log | sed 's/^/$(call views_upper,$*) /'
