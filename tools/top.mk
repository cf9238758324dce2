SHELL := /bin/bash
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD := build/top
TOP_BUILD_ABS := $(abspath $(TOP_BUILD))
TOP_THREADS ?= 4
TOP_LAYPNR ?= /usr/local/bin/laypnr
TOP_GATESYN ?= gatesyn
TOP_OPENROAD ?= openroad

# TILE VIEWS
# The tile flow writes these. TOP_TILE_VIEWS points elsewhere while the tile has no abstract yet.
TOP_TILE_VIEWS ?= build/tile/final
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/posm_tile.lef
TOP_TILE_SLOW_LIB ?= $(TOP_TILE_VIEWS)/posm_tile_slow.lib
TOP_TILE_FAST_LIB ?= $(TOP_TILE_VIEWS)/posm_tile_fast.lib

# SOURCES
# The tile is a macro here, so none of its own units are read.
TOP_RTL ?= rtl/posm_pkg.sv rtl/posm_sync.sv rtl/posm_reset_sync.sv rtl/posm_clock_gate.sv \
  rtl/posm_clock_mux.sv rtl/posm_clock_ctrl.sv rtl/posm_apb_bridge.sv rtl/posm_apb_decode.sv \
  rtl/posm_timebase.sv rtl/posm_top_regs.sv rtl/posm_xconnect.sv rtl/posm_top.sv
TOP_SDC := constraints/posm_top.sdc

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
  DESIGN_CONFIG=$(abspath flow/top/config.mk) WORK_HOME=$(TOP_ORFS_WORK) \
  OPENROAD_EXE=$(TOP_LAYPNR) NUM_CORES=$(TOP_THREADS) \
  TOP_NETLIST=$(abspath $(TOP_NETLIST)) TOP_SDC_FILE=$(abspath $(TOP_SDC)) \
  TOP_TILE_LEF=$(abspath $(TOP_TILE_LEF)) TOP_TILE_SLOW_LIB=$(abspath $(TOP_TILE_SLOW_LIB)) \
  TOP_TILE_FAST_LIB=$(abspath $(TOP_TILE_FAST_LIB)) TOP_BUMPS=$(abspath $(TOP_BUILD)/bumps) \
  PRE_FLOORPLAN_TCL=$(TOP_BUILD_ABS)/hooks/dont_use.tcl \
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

$(TOP_BUILD)/hooks/dont_use.tcl $(TOP_BUILD)/hooks/repair.tcl: tools/top.mk
	mkdir -p $(TOP_BUILD)/hooks
	echo "$$TOP_DONT_USE_HOOK" > $(TOP_BUILD)/hooks/dont_use.tcl
	echo "$$TOP_REPAIR_HOOK" > $(TOP_BUILD)/hooks/repair.tcl

.PHONY: top-floorplan top-place top-place-report top-check
top-floorplan: $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/hooks/dont_use.tcl $(TOP_BUILD)/hooks/repair.tcl
	$(TOP_ORFS) floorplan > $(TOP_BUILD)/floorplan.log 2>&1 || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }

TOP_PLACED := 3_6_place_repair_timing
top-place: top-floorplan
	$(TOP_ORFS) place > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	$(TOP_ORFS) PRE_REPAIR_TIMING_POST_PLACE_TCL=$(TOP_BUILD_ABS)/hooks/repair.tcl place_repair_timing \
	  > $(TOP_BUILD)/place_repair.log 2>&1 || { tail -30 $(TOP_BUILD)/place_repair.log; exit 1; }
	$(MAKE) -f tools/top.mk TOP_STAGE=$(TOP_PLACED) top-place-report top-check

# DEF, TIMING AND PICTURE
# laypnr writes the DEF, since OpenROAD cannot read its database. Timing is read at SS alone,
# with the SDC's derates and uncertainty, on wires estimated from the placement.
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
source $$::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_units
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [all_outputs] -digits 1
report_checks -path_delay max -from [all_inputs] -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
set own 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$$inst getMaster]
  if {[$$master isBlock] || [string match TAPCELL* [$$master getName]]} {
    continue
  }
  incr own
  set area [expr {$$area + [$$master getWidth] * [$$master getHeight] / 1e6}]
}
puts [format "top cells without tiles and taps: %d, %.1f um2" $$own $$area]
endef
export TOP_TIMING_TCL

# The display controls act only with the GUI, which runs offscreen here, and the GUI saves
# only an area given in full.
define TOP_PICTURE_TCL
foreach lef $$::env(TOP_LEFS) {
  read_lef $$lef
}
read_def $$::env(TOP_DEF)
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$$block getDieArea] yMax]]
save_image -resolution 0.25 -area [list 0 0 $$width $$height] $$::env(TOP_IMAGE)
set middle [expr {$$height / 2}]
save_image -resolution 0.05 -area [list 0 [expr {$$middle - 90}] $$width [expr {$$middle + 90}]] \
  [file rootname $$::env(TOP_IMAGE)]_middle.png
exit
endef
export TOP_PICTURE_TCL

top-place-report:
	cd $(TOP_RESULTS) && TILE_DB=$(TOP_STAGE).odb TILE_DEF=$(TOP_STAGE).def \
	  $(TOP_LAYPNR) -exit $(abspath tools/odb_to_def.tcl) > $(TOP_BUILD_ABS)/$(TOP_STAGE)_def.log 2>&1
	ln -sf $(TOP_RESULTS)/$(TOP_STAGE).def $(TOP_BUILD)/posm_top_$(TOP_STAGE).def
	echo "$$TOP_TIMING_TCL" > $(TOP_BUILD)/timing.tcl
	TOP_SS_LIBS="$(TOP_SS_LIBS)" TOP_RESULTS=$(TOP_RESULTS) TOP_STAGE=$(TOP_STAGE) TOP_STAGE_SDC=$(TOP_STAGE_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(TOP_LAYPNR) -exit -threads $(TOP_THREADS) $(TOP_BUILD)/timing.tcl > $(TOP_BUILD)/$(TOP_STAGE)_timing.rpt 2>&1
	echo "$$TOP_PICTURE_TCL" > $(TOP_BUILD)/picture.tcl
	TOP_LEFS="$(TOP_LEFS)" TOP_DEF=$(TOP_RESULTS)/$(TOP_STAGE).def TOP_IMAGE=$(TOP_BUILD_ABS)/posm_top_$(TOP_STAGE).png \
	  QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) -gui $(TOP_BUILD)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1
	grep -E "^(worst slack|tns|top cells|Design area)" $(TOP_BUILD)/$(TOP_STAGE)_timing.rpt

top-check:
	$(PYTHON) scripts/check_top.py --def $(TOP_RESULTS)/$(TOP_STAGE).def --tile-lef $(TOP_TILE_LEF) \
	  --config flow/top/config.mk
