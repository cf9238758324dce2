FLOW_TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TILE_ROOT      := $(abspath $(FLOW_TOOLS_DIR)/..)
FLOW_HOME      ?= /opt/orfs/flow

# SETTINGS
TILE_WORK      ?= $(TILE_ROOT)/build/tile
TILE_CONFIG    ?= $(TILE_ROOT)/flow/tile/config.mk
TILE_THREADS   ?= 8
TILE_PARAMETERS ?=
TILE_RTL       ?= $(sort $(wildcard $(TILE_ROOT)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv %/posm_top.sv %/posm_top_regs.sv,$(sort $(wildcard $(TILE_ROOT)/rtl/*.sv)))
TILE_SDC       ?= $(TILE_ROOT)/constraints/posm_tile.sdc
# Synthesis is constrained in functional mode. With the shift clocks of the flow's constraints on the
# same registers, gatesyn took the core clock for out of reach and built the tile for 4.5 ns.
TILE_SYNTH_SDC ?= $(TILE_ROOT)/constraints/posm_tile_func.sdc
PROCMON_DIR    ?= $(TILE_ROOT)/build/procmon
LAYPNR         ?= $(shell command -v laypnr)
GATESYN        ?= $(shell command -v gatesyn)
OPENROAD       ?= $(shell command -v openroad)

ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS     := $(ASAP7_DIR)/lib/NLDM
TILE_RESULTS   := $(TILE_WORK)/results/asap7/posm_tile/base
TILE_REPORTS   := $(TILE_WORK)/reports/asap7/posm_tile/base
TILE_LOGS      := $(TILE_WORK)/logs/asap7/posm_tile/base
TILE_NETLIST   := $(TILE_WORK)/synth/posm_tile.v

# SYNTHESIS INPUTS
# Worst-case libraries in LVT and RVT; the dual-bit flop views are not real cells.
TILE_SYNTH_LIBS = $(filter-out %FAKE.lib,$(foreach vt,LVT RVT,$(wildcard $(ASAP7_LIBS)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
                  $(PROCMON_DIR)/posm_procmon_ss.lib
TILE_SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(ASAP7_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                  $(PROCMON_DIR)/posm_procmon.lef
TILE_DONT_USE   = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# LAYOUT
# The netlist is handed over as the flow's synthesis result, and make is told that result is
# current, so that a later call does not run the flow's own synthesis again.
TILE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK) FLOW_VARIANT=base \
            OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TILE_THREADS) PROCMON_DIR=$(PROCMON_DIR) \
            SYNTH_NETLIST_FILES=$(TILE_NETLIST) \
            -o $(TILE_RESULTS)/1_2_yosys.v -o $(TILE_RESULTS)/1_2_yosys.sdc

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-final tile-check-floorplan \
        tile-image tile-def tile-timing tile-loop-timing tile-abstract

# PROCESS MONITOR VIEWS
$(PROCMON_DIR)/posm_procmon.lef: $(TILE_ROOT)/scripts/procmon_views.py
	python3 $(TILE_ROOT)/scripts/procmon_views.py --out $(PROCMON_DIR)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SYNTH_SDC) $(FLOW_TOOLS_DIR)/synth.tcl $(PROCMON_DIR)/posm_procmon.lef
	mkdir -p $(dir $@)
	cd $(dir $@) && TMPDIR=/tmp SYNTH_TOP=posm_tile SYNTH_OUT_DIR=$(dir $@) SYNTH_BLACKBOXES=posm_procmon \
	  SYNTH_SOURCES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SYNTH_SDC) SYNTH_SDC_DIR=/opt/signoff \
	  SYNTH_LIBS="$(TILE_SYNTH_LIBS)" SYNTH_LEFS="$(TILE_SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(TILE_DONT_USE)" SYNTH_THREADS=$(TILE_THREADS) SYNTH_PARAMETERS="$(TILE_PARAMETERS)" \
	  $(GATESYN) --run-record $(dir $@)/synth.run.json $(FLOW_TOOLS_DIR)/synth.tcl \
	  > $(dir $@)/synth.log 2>&1 || (tail -30 $(dir $@)/synth.log; exit 1)
	grep -E "FLOW-04[0-2]" $(dir $@)/synth.log || true

$(TILE_RESULTS)/1_synth.odb: $(TILE_NETLIST) $(TILE_SDC)
	mkdir -p $(TILE_RESULTS) $(TILE_REPORTS) $(TILE_LOGS)
	cp -p $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v
	cp -p $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth

tile-synth: $(TILE_RESULTS)/1_synth.odb

tile-floorplan: tile-synth
	$(TILE_ORFS) floorplan

tile-place: tile-floorplan
	$(TILE_ORFS) place
	$(MAKE) -f $(FLOW_TOOLS_DIR)/flow.mk TILE_WORK=$(TILE_WORK) TILE_STAGE=3_place tile-def tile-image
	mkdir -p $(TILE_WORK)/place
	cp $(TILE_RESULTS)/3_place.def $(TILE_WORK)/place/posm_tile.def

tile-cts: tile-place
	$(TILE_ORFS) cts
	$(MAKE) -f $(FLOW_TOOLS_DIR)/flow.mk TILE_WORK=$(TILE_WORK) TILE_STAGE=4_cts tile-def

# Global route alone, to judge timing and overflow before the detailed router runs.
tile-grt: tile-cts
	$(TILE_ORFS) grt
	$(MAKE) -f $(FLOW_TOOLS_DIR)/flow.mk TILE_WORK=$(TILE_WORK) TILE_STAGE=5_1_grt tile-def

tile-route: tile-cts
	$(TILE_ORFS) route
	$(MAKE) -f $(FLOW_TOOLS_DIR)/flow.mk TILE_WORK=$(TILE_WORK) TILE_STAGE=5_route tile-def

tile-final: tile-route
	$(TILE_ORFS) finish
	$(MAKE) -f $(FLOW_TOOLS_DIR)/flow.mk TILE_WORK=$(TILE_WORK) TILE_STAGE=6_final tile-def tile-image \
	  tile-check-floorplan
	mkdir -p $(TILE_WORK)/final
	# The flow merges the GDS on every call, with a new time stamp in it, so the hand-off copy is
	# replaced only when the layout changed, and a sign-off run keeps judging the same file.
	if ! cmp -s $(TILE_RESULTS)/6_final.def $(TILE_WORK)/final/posm_tile.def || [ ! -f $(TILE_WORK)/final/posm_tile.gds ]; then \
	  cp $(TILE_RESULTS)/6_final.def $(TILE_WORK)/final/posm_tile.def && \
	  cp $(TILE_RESULTS)/6_final.gds $(TILE_WORK)/final/posm_tile.gds; \
	fi
	cp $(TILE_RESULTS)/posm_tile_scan_map.tsv $(TILE_WORK)/final/posm_tile_scan_map.tsv
	cp $(TILE_WORK)/posm_tile_6_final.png $(TILE_WORK)/final/posm_tile.png
	cp $(TILE_RESULTS)/6_final.v $(TILE_WORK)/final/posm_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_WORK)/final/posm_tile.spef
	cp $(TILE_RESULTS)/6_final.sdc $(TILE_WORK)/final/posm_tile.sdc

# HAND-OFF VIEWS
# One session for each corner, because with several corners loaded the fast view takes the slow
# clock-to-output times. The top and sign-off read them from $(TILE_WORK)/final.
TILE_VIEW_CORNERS = slow typical fast
tile-abstract: tile-final
	$(foreach corner,$(TILE_VIEW_CORNERS),$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/tile_abstract.tcl \
	  CORNERS=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner) &&) true
	cp $(TILE_RESULTS)/posm_tile.lef $(TILE_WORK)/final/posm_tile.lef
	# The abstract in pieces is kept out of the results folder, where the GDS merge reads every LEF.
	cp $(TILE_WORK)/objects/asap7/posm_tile/base/posm_tile_pieces.lef $(TILE_WORK)/final/posm_tile_pieces.lef
	$(foreach corner,$(TILE_VIEW_CORNERS),cp $(TILE_RESULTS)/posm_tile_$(corner).lib $(TILE_WORK)/final/ &&) true

# DEF AND PICTURE
# OpenROAD cannot read the router's database, so every stage is also written as DEF.
TILE_STAGE ?= 3_place
tile-def:
	cd $(TILE_RESULTS) && TILE_DB=$(TILE_STAGE).odb TILE_DEF=$(TILE_STAGE).def \
	  $(LAYPNR) -exit $(FLOW_TOOLS_DIR)/odb_to_def.tcl > $(TILE_LOGS)/$(TILE_STAGE)_def.log 2>&1

tile-timing:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/tile_timing.tcl TILE_STAGE=$(TILE_STAGE) \
	  RUN_LOG_NAME_STEM=$(TILE_STAGE)_timing > /dev/null
	grep -E "^worst slack|^tns" $(TILE_LOGS)/$(TILE_STAGE)_timing.log

# The packer's fill-level loop at a stage, from placement on.
tile-loop-timing:
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/packer_loop.tcl TILE_STAGE=$(TILE_STAGE) \
	  RUN_LOG_NAME_STEM=$(TILE_STAGE)_packer_loop > /dev/null
	grep -E "^packer|slack" $(TILE_LOGS)/$(TILE_STAGE)_packer_loop.log

tile-image:
	cd $(TILE_RESULTS) && QT_QPA_PLATFORM=offscreen TILE_DEF=$(TILE_STAGE).def \
	  TILE_LEFS="$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(PROCMON_DIR)/posm_procmon.lef" \
	  TILE_IMAGE=$(TILE_WORK)/posm_tile_$(TILE_STAGE).png \
	  $(OPENROAD) -exit -no_init $(TILE_ROOT)/scripts/tile_image.tcl > $(TILE_LOGS)/$(TILE_STAGE)_image.log 2>&1

# Placement is held to 52% less the growth still to come from the tree and repair.
TILE_GROWTH ?= $(if $(filter 6_final 5_route,$(TILE_STAGE)),1.0,1.15)
tile-check-floorplan:
	python3 $(TILE_ROOT)/scripts/check_floorplan.py --def $(TILE_RESULTS)/$(TILE_STAGE).def \
	  --growth $(TILE_GROWTH) \
	  --config $(TILE_CONFIG) --scan-map $(TILE_RESULTS)/posm_tile_scan_map.tsv \
	  --lef $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(wildcard $(ASAP7_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	  $(PROCMON_DIR)/posm_procmon.lef
