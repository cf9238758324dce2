SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD := build/top
TOP_BUILD_ABS := $(abspath $(TOP_BUILD))
# The layout repeats exactly only at a fixed thread count.
TOP_THREADS ?= 8
TOP_LAYPNR ?= /usr/local/bin/laypnr
TOP_GATESYN ?= gatesyn
TOP_OPENROAD ?= openroad

# TILE VIEWS
# The tile flow writes these. TOP_TILE_VIEWS points elsewhere while the tile has no abstract yet.
TOP_TILE_VIEWS ?= build/tile/final
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/posm_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/posm_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/posm_tile_fast.lib
TOP_TILE_GDS ?= $(TOP_TILE_VIEWS)/posm_tile.gds
TOP_TILE_SCAN_MAP ?= $(TOP_TILE_VIEWS)/posm_tile_scan_map.tsv

# SOURCES
# The tile is a macro here, so none of its own units are read.
TOP_RTL ?= rtl/posm_pkg.sv rtl/posm_sync.sv rtl/posm_reset_sync.sv rtl/posm_link_reset.sv rtl/posm_clock_gate.sv \
  rtl/posm_clock_mux.sv rtl/posm_clock_ctrl.sv rtl/posm_apb_bridge.sv rtl/posm_apb_decode.sv \
  rtl/posm_timebase.sv rtl/posm_top_regs.sv rtl/posm_xconnect.sv rtl/posm_top.sv
TOP_SDC := constraints/posm_top.sdc
TOP_CONFIG ?= flow/top/config.mk

# SYNTHESIS
TOP_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
TOP_SYNTH_LIBS := $(foreach vt,LVT RVT,$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(TOP_TILE_SLOW_LIB)
TOP_SYNTH_LEFS := $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(TOP_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(TOP_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(TOP_TILE_LEF)
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
TOP_NETLIST := $(TOP_BUILD)/synth/posm_top.v

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TOP_TILE_SLOW_LIB) $(TOP_TILE_LEF)
	mkdir -p $(TOP_BUILD)/synth
	SYNTH_TOP=posm_top SYNTH_OUT_DIR=$(TOP_BUILD)/synth SYNTH_SOURCES="$(TOP_RTL)" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=/opt/signoff SYNTH_THREADS=$(TOP_THREADS) \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_LEFS="$(TOP_SYNTH_LEFS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	TMPDIR=/tmp $(TOP_GATESYN) --run-record $(TOP_BUILD)/synth/synth.run.json tools/synth.tcl \
	  > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	  { tail -30 $(TOP_BUILD)/synth/synth.log; exit 1; }
	grep -E "FLOW-04[0-7]" $(TOP_BUILD)/synth/synth.log || true

.PHONY: top-synth
top-synth: $(TOP_NETLIST)

# LAYOUT STAGES
# The stock make flow runs on laypnr. Its own synthesis is skipped: the netlist and SDC are
# copied in as the Yosys outputs, which make is told never to rebuild (-o).
TOP_ORFS_WORK := $(abspath $(TOP_BUILD)/orfs)
TOP_RESULTS := $(TOP_ORFS_WORK)/results/asap7/posm_top/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(TOP_ORFS_WORK) \
  OPENROAD_EXE=$(TOP_LAYPNR) NUM_CORES=$(TOP_THREADS) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_TILE_GDS=$(abspath $(TOP_TILE_GDS)) \
  TOP_BUMPS=$(abspath $(TOP_BUILD)/bumps) \
  PRE_FLOORPLAN_TCL=$(TOP_BUILD_ABS)/hooks/dont_use.tcl \
  TOP_HOLD_REPAIR_TCL=$(TOP_BUILD_ABS)/hooks/hold_repair.tcl \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# HOOKS
# The flow's floorplan and post-placement repairs size cells without the list of cells not to
# use, which a database does not keep, so both hooks set it again. Timing is repaired once more
# after placement, since most of the top is long wires, and that repair goes on to the ends
# within reach when some are not.
define TOP_DONT_USE_HOOK
set_dont_use $$::env(DONT_USE_CELLS)
endef
export TOP_DONT_USE_HOOK

define TOP_REPAIR_HOOK
set_dont_use $$::env(DONT_USE_CELLS)
set_opt_config -close_reachable 1
endef
export TOP_REPAIR_HOOK

# HOLD REPAIR
# laypnr's hold repair also pads ends that already meet the hold margin. In the top's global route
# step it found 527 ends short of the 15 ps margin and added 4,773 buffers, after which most of
# them stood on paths with 80 to 140 ps of hold slack at FF. With -hold_missed_only it pads only
# the ends that miss the margin: 738 buffers for the same ends, all at 15 ps or more (same step,
# same database). The clock tree, global route and ECO scripts source this hook before they
# repair, and it adds the option to every call of repair_timing that repairs hold.
define TOP_HOLD_REPAIR_HOOK
if {[info commands ::posm_padding_repair_timing] eq ""} {
  rename ::repair_timing ::posm_padding_repair_timing
  proc ::repair_timing {args} {
    if {"-hold_missed_only" ni $$args && ("-hold" in $$args || "-setup" ni $$args)} {
      lappend args -hold_missed_only
    }
    uplevel 1 [list ::posm_padding_repair_timing {*}$$args]
  }
}
endef
export TOP_HOLD_REPAIR_HOOK

TOP_HOOKS := $(TOP_BUILD)/hooks/dont_use.tcl $(TOP_BUILD)/hooks/repair.tcl $(TOP_BUILD)/hooks/hold_repair.tcl
$(TOP_HOOKS): tools/top.mk
	mkdir -p $(TOP_BUILD)/hooks
	echo "$$TOP_DONT_USE_HOOK" > $(TOP_BUILD)/hooks/dont_use.tcl
	echo "$$TOP_REPAIR_HOOK" > $(TOP_BUILD)/hooks/repair.tcl
	echo "$$TOP_HOLD_REPAIR_HOOK" > $(TOP_BUILD)/hooks/hold_repair.tcl

.PHONY: top-floorplan top-place top-cts top-grt top-route top-final top-place-report top-check top-scan-map \
  top-bumps
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_HOOKS)
	$(TOP_ORFS) floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }

TOP_PLACED := 3_6_place_repair_timing
top-place: top-floorplan
	$(TOP_ORFS) place > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	$(TOP_ORFS) PRE_REPAIR_TIMING_POST_PLACE_TCL=$(TOP_BUILD_ABS)/hooks/repair.tcl place_repair_timing \
	  > $(TOP_BUILD)/place_repair.log 2>&1 || { tail -30 $(TOP_BUILD)/place_repair.log; exit 1; }
	$(MAKE) -f tools/top.mk TOP_STAGE=$(TOP_PLACED) top-place-report top-check

# The clock tree step starts from 3_place, which the flow copies from before the last repair, so
# the repaired placement is put in its place.
top-cts: $(TOP_HOOKS)
	cp $(TOP_RESULTS)/$(TOP_PLACED).odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) cts > $(TOP_BUILD)/cts.log 2>&1 || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	$(MAKE) -f tools/top.mk TOP_STAGE=4_cts top-place-report

# Global routing is judged on its own first, since an overflow makes detailed routing futile.
top-grt: $(TOP_HOOKS)
	$(TOP_ORFS) grt > $(TOP_BUILD)/grt.log 2>&1 || { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	grep -E "Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +/" $(TOP_BUILD)/grt.log || \
	  grep -iE "overflow" $(TOP_BUILD)/grt.log | tail -3
	$(MAKE) -f tools/top.mk TOP_STAGE=5_1_grt top-place-report

top-route:
	$(TOP_ORFS) route > $(TOP_BUILD)/route.log 2>&1 || { tail -30 $(TOP_BUILD)/route.log; exit 1; }
	grep -E "violations|Number of violations" $(TOP_BUILD)/route.log | tail -2

# TIMING ECO
# Functional-mode repair at both corners on the extracted, routed database, written back in place
# of the routed database before finishing.
.PHONY: top-eco
# It runs once for each detailed route, which a stamp newer than 5_2_route.odb records.
top-eco: $(TOP_HOOKS)
	if [ -f $(TOP_RESULTS)/5_4_eco.done ] && [ $(TOP_RESULTS)/5_4_eco.done -nt $(TOP_RESULTS)/5_2_route.odb ]; then \
	  echo "top-eco: the routed database already has its ECO"; \
	else \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/top_eco.tcl) TOP_FUNC_SDC=$(abspath constraints/posm_top_func.sdc) \
	    RUN_LOG_NAME_STEM=5_4_eco > $(TOP_BUILD)/eco.log 2>&1 || { tail -30 $(TOP_BUILD)/eco.log; exit 1; }; \
	  $(TOP_ORFS) run RUN_SCRIPT=$(abspath scripts/top_eco.tcl) TOP_ECO_MODE=shift \
	    TOP_SHIFT_SDC=$(abspath constraints/posm_top_shift.sdc) RUN_LOG_NAME_STEM=5_4_eco_shift \
	    > $(TOP_BUILD)/eco_shift.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_shift.log; exit 1; }; \
	  touch $(TOP_RESULTS)/5_4_eco.done; \
	fi
	grep -A1 -E "^(before|after) the ECO|^worst slack|^tns|nets to route again" $(TOP_BUILD)/eco.log | grep -v "^--"
	grep -A1 -E "^(before|after) the ECO|^worst slack|^tns|nets to route again" $(TOP_BUILD)/eco_shift.log | grep -v "^--"

# FINAL VIEWS
# Sign-off reads the DEF and the GDS with the eight tiles merged in, from build/top/final.
TOP_FINAL := $(TOP_BUILD)/final
top-final:
	$(TOP_ORFS) finish > $(TOP_BUILD)/finish.log 2>&1 || { tail -30 $(TOP_BUILD)/finish.log; exit 1; }
	$(MAKE) -f tools/top.mk TOP_STAGE=6_final top-place-report
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/posm_top.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/posm_top.gds
	cp $(TOP_BUILD)/posm_top_6_final.png $(TOP_FINAL)/posm_top.png
	cp $(TOP_BUILD)/posm_top_6_final_middle.png $(TOP_FINAL)/posm_top_middle.png
	$(MAKE) -f tools/top.mk top-scan-map top-bumps

# The feed points for sign-off follow the final die, and are committed because sign-off starts
# from an empty build folder.
top-bumps:
	$(PYTHON) scripts/top_bumps.py --def $(TOP_FINAL)/posm_top.def --out $(TOP_BUILD)/bumps \
	  --signoff signoff/posm_top_bumps.toml

top-scan-map:
	$(PYTHON) scripts/top_scan_map.py --own $(TOP_RESULTS)/posm_top_scan_map.tsv \
	  --tile $(TOP_TILE_SCAN_MAP) --def $(TOP_FINAL)/posm_top.def --out $(TOP_FINAL)/posm_top_scan_map.tsv

# DEF, TIMING AND PICTURE
# laypnr writes the DEF, since OpenROAD cannot read its database. Timing is read at SS alone,
# with the SDC's derates and uncertainty, on the flow's extraction where the stage has one and on wires
# estimated from the placement before that.
TOP_STAGE ?= $(TOP_PLACED)
TOP_STAGE_SDC = $(if $(wildcard $(TOP_RESULTS)/$(TOP_STAGE).sdc),$(TOP_STAGE),3_place)
TOP_LEFS = $(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(TOP_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(TOP_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(TOP_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(abspath $(TOP_TILE_LEF))
TOP_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) $(abspath $(TOP_TILE_SLOW_LIB))

define TOP_TIMING_TCL
foreach lib $$::env(TOP_SS_LIBS) {
  read_liberty $$lib
}
read_db $$::env(TOP_RESULTS)/$$::env(TOP_STAGE).odb
read_sdc $$::env(TOP_RESULTS)/$$::env(TOP_STAGE_SDC).sdc
source $$::env(TOP_ROOT)/scripts/top_rc.tcl
set spef $$::env(TOP_RESULTS)/$$::env(TOP_STAGE).spef
if {[file exists $$spef]} {
  read_spef $$spef
} else {
  estimate_parasitics -placement
}
report_units
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [all_outputs] -digits 1
report_checks -path_delay max -from [all_inputs] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set own 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$$inst getMaster]
  if {[$$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} {
    continue
  }
  incr own
  set area [expr {$$area + [$$master getWidth] * [$$master getHeight] / 1e6}]
}
puts [format "top cells without tiles and taps: %d, %.1f um2" $$own $$area]
endef
export TOP_TIMING_TCL

top-place-report:
	cd $(TOP_RESULTS) && TILE_DB=$(TOP_STAGE).odb TILE_DEF=$(TOP_STAGE).def \
	  $(TOP_LAYPNR) -exit $(abspath tools/odb_to_def.tcl) > $(TOP_BUILD_ABS)/$(TOP_STAGE)_def.log 2>&1
	ln -sf $(TOP_RESULTS)/$(TOP_STAGE).def $(TOP_BUILD)/posm_top_$(TOP_STAGE).def
	echo "$$TOP_TIMING_TCL" > $(TOP_BUILD)/timing.tcl
	TOP_SS_LIBS="$(TOP_SS_LIBS)" TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=$(TOP_STAGE) TOP_STAGE_SDC=$(TOP_STAGE_SDC) FLOW_HOME=$(FLOW_HOME) \
	  TOP_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(TOP_LAYPNR) -exit -threads $(TOP_THREADS) $(TOP_BUILD)/timing.tcl > $(TOP_BUILD)/$(TOP_STAGE)_timing.rpt 2>&1
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_RESULTS)/$(TOP_STAGE).def TOP_IMAGE=$(TOP_BUILD_ABS)/posm_top_$(TOP_STAGE).png \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -gui scripts/top_image.tcl > $(TOP_BUILD)/picture.log 2>&1
	grep -E "^(worst slack|tns|top cells|Design area)" $(TOP_BUILD)/$(TOP_STAGE)_timing.rpt
	grep -E "^$(TOP_STAGE) " $(TOP_BUILD)/runlog.txt 2>/dev/null || true

top-check:
	$(PYTHON) scripts/check_top.py --def $(TOP_RESULTS)/$(TOP_STAGE).def --tile-lef $(TOP_TILE_LEF) \
	  --config $(TOP_CONFIG)
