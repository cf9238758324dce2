# SETTINGS
# laypnr links the flat design from Liberty alone when no LEF is read, and times it in about half
# a minute.
FLAT_WORK      := build/flat
FLAT_MODES     := func capture shift
FLAT_CORNERS   := SS FF
FLAT_THREADS   ?= 4
FLAT_TIMEOUT   ?= 1200
FLAT_LAYPNR    ?= $(shell command -v laypnr)
FLAT_TILE_BASE := build/tile/results/asap7/posm_tile/base
FLAT_TOP_BASE  := build/top/orfs/results/asap7/posm_top/base
FLAT_IN        := $(FLAT_WORK)/in
FLAT_INPUTS    := $(FLAT_IN)/inputs.md5 scripts/flat_design.tcl
FLAT_PROCMON_SS := views/posm_procmon_ss.lib
FLAT_PROCMON_FF := views/posm_procmon_ff.lib
FLAT_VIEWS     := build/signoff/posm_top/timing
FLAT_TILE_ALONE := build/signoff/posm_tile/timing
# The parasitics are sign-off's, one file a corner. The flow's own 6_final.spef comes from laypnr's
# extraction, which on the top of 60599e1 read the nets' capacitances -33 to +42% off OpenROAD's
# (median -5%) and hold on one path 11 ps better than sign-off.
FLAT_TILE_SPEF_DIR ?= build/signoff/posm_tile/parasitics
FLAT_TOP_SPEF_DIR  ?= build/signoff/posm_top/parasitics

# One session: level, corner, mode, SDC, Tcl script and output stem. A failed or timed-out session
# leaves no report behind, so that the next call runs it again.
define FLAT_RUN
test -x "$(FLAT_LAYPNR)" || { echo "flat timing: laypnr is not installed"; exit 1; }
mkdir -p $(FLAT_WORK)
rm -f $(6).rpt
FLOW_HOME=$(FLOW_HOME) FLAT_LEVEL=$(1) FLAT_CORNER=$(2) FLAT_MODE=$(3) FLAT_PROCMON_LIB=$(FLAT_PROCMON_$(2)) \
  FLAT_TILE_NETLIST=$(FLAT_IN)/posm_tile.v FLAT_TILE_SPEF=$(FLAT_IN)/posm_tile_$(2).spef \
  FLAT_TOP_NETLIST=$(FLAT_IN)/posm_top.v FLAT_TOP_SPEF=$(FLAT_IN)/posm_top_$(2).spef \
  FLAT_SDC=$(4) FLAT_OUT=$(6) \
  timeout $(FLAT_TIMEOUT) $(FLAT_LAYPNR) -exit -threads $(FLAT_THREADS) $(5) > $(6).log 2>&1 || \
  { status=$$?; tail -20 $(6).log; echo "flat timing: $(notdir $(6)) ended with $$status"; rm -f $(6).rpt; exit 1; }
endef

.PHONY: flat-timing flat-clocks

# SNAPSHOT OF THE ROUTED LEVELS
# Every session reads one copy of the routed netlists and parasitics, because a flow run beside them
# may write new ones halfway through the six.
$(FLAT_IN)/inputs.md5: $(FLAT_TILE_BASE)/6_final.v $(FLAT_TOP_BASE)/6_final.v \
                       $(foreach corner,$(FLAT_CORNERS),$(FLAT_TILE_SPEF_DIR)/$(corner).spef $(FLAT_TOP_SPEF_DIR)/$(corner).spef)
	mkdir -p $(FLAT_IN)
	cp $(FLAT_TILE_BASE)/6_final.v $(FLAT_IN)/posm_tile.v
	cp $(FLAT_TOP_BASE)/6_final.v $(FLAT_IN)/posm_top.v
	$(foreach corner,$(FLAT_CORNERS), \
	  cp $(FLAT_TILE_SPEF_DIR)/$(corner).spef $(FLAT_IN)/posm_tile_$(corner).spef && \
	  cp $(FLAT_TOP_SPEF_DIR)/$(corner).spef $(FLAT_IN)/posm_top_$(corner).spef &&) true
	cd $(FLAT_IN) && md5sum posm_tile.v posm_top.v $(foreach corner,$(FLAT_CORNERS),posm_tile_$(corner).spef posm_top_$(corner).spef) \
	  > inputs.md5

# TIMING IN EVERY MODE AND CORNER
define FLAT_SESSION
$(FLAT_WORK)/$(1)_$(2).rpt: scripts/flat_timing.tcl constraints/posm_top_$(1).sdc $(FLAT_INPUTS)
	$$(call FLAT_RUN,top,$(2),$(1),constraints/posm_top_$(1).sdc,scripts/flat_timing.tcl,$(FLAT_WORK)/$(1)_$(2))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call FLAT_SESSION,$(mode),$(corner)))))

flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/$(mode)_$(corner).rpt))
	$(PYTHON) scripts/flat_summary.py --dir $(FLAT_WORK) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --views $(FLAT_VIEWS) --tile $(FLAT_TILE_ALONE) --inputs $(FLAT_IN)/inputs.md5 \
	  --out $(FLAT_WORK)/summary.txt

# CLOCK TREES AT SS
$(FLAT_WORK)/clock_tile_SS.rpt: scripts/clock_tree.tcl constraints/posm_tile.sdc $(FLAT_INPUTS)
	$(call FLAT_RUN,tile,SS,impl,constraints/posm_tile.sdc,scripts/clock_tree.tcl,$(FLAT_WORK)/clock_tile_SS)

$(FLAT_WORK)/clock_top_SS.rpt: scripts/clock_tree.tcl constraints/posm_top.sdc $(FLAT_INPUTS)
	$(call FLAT_RUN,top,SS,impl,constraints/posm_top.sdc,scripts/clock_tree.tcl,$(FLAT_WORK)/clock_top_SS)

flat-clocks: $(FLAT_WORK)/clock_tile_SS.rpt $(FLAT_WORK)/clock_top_SS.rpt
