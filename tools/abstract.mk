# SETTINGS
# Each mode and corner is timed twice in laypnr: with the tile as its Liberty view, and flat with
# the tile's routed netlist and parasitics in every instance. Both read sign-off's extraction of
# that corner. The sessions run on one thread each, so that make -j4 keeps to four. A pin where
# the abstract passes and flat fails stops the check, and so does an abstract more than
# ABSTRACT_LIMIT ps optimistic on a path timed against a clock edge. The signed-off tile's views
# came within 10 ps of flat on those paths.
ABSTRACT_WORK      := build/abstract
ABSTRACT_IN        := $(ABSTRACT_WORK)/in
ABSTRACT_MODES     := func capture shift
ABSTRACT_CORNERS   := SS TT FF
ABSTRACT_THREADS   ?= 1
ABSTRACT_TIMEOUT   ?= 600
ABSTRACT_LIMIT     ?= 25
ABSTRACT_LAYPNR    ?= $(shell command -v laypnr)
ABSTRACT_TILE_LIB_SS ?= build/tile/final/posm_tile_slow.lib
ABSTRACT_TILE_LIB_TT ?= build/tile/final/posm_tile_typical.lib
ABSTRACT_TILE_LIB_FF ?= build/tile/final/posm_tile_fast.lib
ABSTRACT_PROCMON_SS := views/posm_procmon_ss.lib
ABSTRACT_PROCMON_TT := views/posm_procmon_tt.lib
ABSTRACT_PROCMON_FF := views/posm_procmon_ff.lib
ABSTRACT_TILE_NETLIST ?= build/tile/final/posm_tile.v
ABSTRACT_TOP_NETLIST  ?= build/top/orfs/results/asap7/posm_top/base/6_final.v
ABSTRACT_TILE_SPEF_DIR ?= build/signoff/posm_tile/parasitics
ABSTRACT_TOP_SPEF_DIR  ?= build/signoff/posm_top/parasitics

ABSTRACT_SOURCES = $(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_TILE_LIB_$(corner)) $(ABSTRACT_PROCMON_$(corner)) \
                     $(ABSTRACT_TILE_SPEF_DIR)/$(corner).spef $(ABSTRACT_TOP_SPEF_DIR)/$(corner).spef) \
                   $(ABSTRACT_TILE_NETLIST) $(ABSTRACT_TOP_NETLIST) \
                   $(foreach mode,$(ABSTRACT_MODES),constraints/posm_top_$(mode).sdc) \
                   scripts/abstract_timing.tcl scripts/abstract_compare.py

.PHONY: abstract-check abstract-snapshot

# SNAPSHOT OF THE INPUTS
# The target never starts a layout stage. It checks that the inputs are there and copies them, so
# that a view written beside the run cannot change halfway through the eighteen sessions. Every
# call starts from an empty folder, so no report of an earlier call is read.
abstract-snapshot:
	test -x "$(ABSTRACT_LAYPNR)" || { echo "abstract check: laypnr is not installed"; exit 1; }
	test -n "$(FLOW_HOME)" || { echo "abstract check: FLOW_HOME is not set"; exit 1; }
	for file in $(ABSTRACT_SOURCES); do \
	  test -f $$file || { echo "abstract check: $$file is missing"; exit 1; }; \
	done
	rm -rf $(ABSTRACT_WORK)/*.rpt $(ABSTRACT_WORK)/*.sdc $(ABSTRACT_WORK)/*.log $(ABSTRACT_WORK)/summary.txt $(ABSTRACT_IN)
	mkdir -p $(ABSTRACT_IN)
	$(foreach corner,$(ABSTRACT_CORNERS), \
	  cp $(ABSTRACT_TILE_LIB_$(corner)) $(ABSTRACT_IN)/posm_tile_$(corner).lib && \
	  cp $(ABSTRACT_TILE_SPEF_DIR)/$(corner).spef $(ABSTRACT_IN)/posm_tile_$(corner).spef && \
	  cp $(ABSTRACT_TOP_SPEF_DIR)/$(corner).spef $(ABSTRACT_IN)/posm_top_$(corner).spef && \
	  echo "posm_tile_$(corner).lib $(ABSTRACT_TILE_LIB_$(corner))" >> $(ABSTRACT_IN)/sources.txt &&) true
	cp $(ABSTRACT_TILE_NETLIST) $(ABSTRACT_IN)/posm_tile.v
	cp $(ABSTRACT_TOP_NETLIST) $(ABSTRACT_IN)/posm_top.v
	cd $(ABSTRACT_IN) && md5sum *.lib *.spef *.v > inputs.md5

# ONE SESSION
# View, mode, corner and the constraints it reads. A session that fails or runs out of time leaves
# no report behind, and the flat view of a mode and corner waits for the constraints that the
# abstract view of the same pair writes.
define ABSTRACT_RUN
rm -f $(ABSTRACT_WORK)/$(2)_$(3)_$(1).rpt
FLOW_HOME=$(FLOW_HOME) ABSTRACT_VIEW=$(1) ABSTRACT_MODE=$(2) ABSTRACT_CORNER=$(3) \
  ABSTRACT_PROCMON_LIB=$(ABSTRACT_PROCMON_$(3)) ABSTRACT_TILE_LIB=$(ABSTRACT_IN)/posm_tile_$(3).lib \
  ABSTRACT_TILE_NETLIST=$(ABSTRACT_IN)/posm_tile.v ABSTRACT_TILE_SPEF=$(ABSTRACT_IN)/posm_tile_$(3).spef \
  ABSTRACT_TOP_NETLIST=$(ABSTRACT_IN)/posm_top.v ABSTRACT_TOP_SPEF=$(ABSTRACT_IN)/posm_top_$(3).spef \
  ABSTRACT_SDC=$(4) ABSTRACT_OUT=$(ABSTRACT_WORK)/$(2)_$(3)_$(1) \
  timeout $(ABSTRACT_TIMEOUT) $(ABSTRACT_LAYPNR) -exit -threads $(ABSTRACT_THREADS) scripts/abstract_timing.tcl \
  > $(ABSTRACT_WORK)/$(2)_$(3)_$(1).log 2>&1 || \
  { status=$$?; tail -20 $(ABSTRACT_WORK)/$(2)_$(3)_$(1).log; \
    echo "abstract check: $(2)_$(3)_$(1) ended with $$status"; \
    rm -f $(ABSTRACT_WORK)/$(2)_$(3)_$(1).rpt $(ABSTRACT_WORK)/$(2)_$(3)_$(1).sdc; exit 1; }
endef

define ABSTRACT_SESSIONS
$(ABSTRACT_WORK)/$(1)_$(2)_abstract.rpt: abstract-snapshot
	$$(call ABSTRACT_RUN,abstract,$(1),$(2),constraints/posm_top_$(1).sdc)

$(ABSTRACT_WORK)/$(1)_$(2)_flat.rpt: $(ABSTRACT_WORK)/$(1)_$(2)_abstract.rpt
	$$(call ABSTRACT_RUN,flat,$(1),$(2),$(ABSTRACT_WORK)/$(1)_$(2)_abstract.sdc)
endef
$(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(ABSTRACT_CORNERS),$(eval $(call ABSTRACT_SESSIONS,$(mode),$(corner)))))

# COMPARISON
abstract-check: $(foreach mode,$(ABSTRACT_MODES),$(foreach corner,$(ABSTRACT_CORNERS),$(ABSTRACT_WORK)/$(mode)_$(corner)_flat.rpt))
	$(PYTHON) scripts/abstract_compare.py --dir $(ABSTRACT_WORK) --modes $(ABSTRACT_MODES) \
	  --corners $(ABSTRACT_CORNERS) --inputs $(ABSTRACT_IN) --limit $(ABSTRACT_LIMIT) \
	  --out $(ABSTRACT_WORK)/summary.txt
