# SETTINGS
# The tile is read as its slow Liberty view, and the routed top as netlist and SPEF, in one laypnr
# session at SS. The target has no prerequisites, so that it never starts a layout stage. The
# recipe checks that the files are there instead.
BUDGETS_WORK        := build/budgets
BUDGETS_THREADS     ?= 4
BUDGETS_TIMEOUT     ?= 600
BUDGETS_LAYPNR      ?= $(shell command -v laypnr)
BUDGETS_TILE_LIB    ?= build/tile/final/posm_tile_slow.lib
BUDGETS_PROCMON_LIB ?= views/posm_procmon_ss.lib
BUDGETS_TOP_BASE    ?= build/top/orfs/results/asap7/posm_top/base
BUDGETS_TOP_NETLIST ?= $(BUDGETS_TOP_BASE)/6_final.v
# Sign-off's extraction at SS: laypnr's own (6_final.spef) read capture_start of tile 0 12 ps
# earlier on the top of the ECO that first measured with OpenROAD's extraction.
BUDGETS_TOP_SPEF    ?= build/signoff/posm_top/parasitics/SS.spef
BUDGETS_TOP_SDC     ?= constraints/posm_top_func.sdc
BUDGETS_TILE_SDC    ?= constraints/posm_tile_func.sdc
BUDGETS_OUT         := $(BUDGETS_WORK)/tile_budgets

.PHONY: tile-budgets

# TILE PORT BUDGETS FROM THE ROUTED TOP
# A failed check or a session that ends early leaves no report behind, so a stale PASS is never
# read. The group lines stay in the log.
tile-budgets:
	test -x "$(BUDGETS_LAYPNR)" || { echo "tile budgets: laypnr is not installed"; exit 1; }
	test -n "$(FLOW_HOME)" || { echo "tile budgets: FLOW_HOME is not set"; exit 1; }
	for file in $(BUDGETS_TILE_LIB) $(BUDGETS_PROCMON_LIB) $(BUDGETS_TOP_NETLIST) $(BUDGETS_TOP_SPEF) \
	            $(BUDGETS_TOP_SDC) $(BUDGETS_TILE_SDC) scripts/tile_budgets.tcl scripts/tile_sdc_budgets.tcl; do \
	  test -f $$file || { echo "tile budgets: $$file is missing"; exit 1; }; \
	done
	mkdir -p $(BUDGETS_WORK)
	rm -f $(BUDGETS_OUT).rpt
	FLOW_HOME=$(FLOW_HOME) BUDGETS_TILE_LIB=$(BUDGETS_TILE_LIB) BUDGETS_PROCMON_LIB=$(BUDGETS_PROCMON_LIB) \
	  BUDGETS_TOP_NETLIST=$(BUDGETS_TOP_NETLIST) BUDGETS_TOP_SPEF=$(BUDGETS_TOP_SPEF) \
	  BUDGETS_TOP_SDC=$(BUDGETS_TOP_SDC) BUDGETS_TILE_SDC=$(BUDGETS_TILE_SDC) BUDGETS_OUT=$(BUDGETS_OUT) \
	  timeout $(BUDGETS_TIMEOUT) $(BUDGETS_LAYPNR) -exit -threads $(BUDGETS_THREADS) scripts/tile_budgets.tcl \
	  > $(BUDGETS_OUT).log 2>&1 || \
	  { status=$$?; grep -E '^(group|tile budgets|Error)' $(BUDGETS_OUT).log || tail -20 $(BUDGETS_OUT).log; \
	    echo "tile budgets: ended with $$status, see $(BUDGETS_OUT).log"; rm -f $(BUDGETS_OUT).rpt; exit 1; }
	grep '^group' $(BUDGETS_OUT).rpt
