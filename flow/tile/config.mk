TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# DESIGN
export DESIGN_NAME     = posm_tile
export DESIGN_NICKNAME = posm_tile
export PLATFORM        = asap7
export VERILOG_FILES   = $(sort $(wildcard $(TILE_ROOT)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv %/posm_top.sv %/posm_top_regs.sv,$(sort $(wildcard $(TILE_ROOT)/rtl/*.sv)))
export SDC_FILE        = $(TILE_ROOT)/constraints/posm_tile.sdc
# The clock tree hook reads the constraints again, after the flow has dropped SDC_FILE.
export TILE_SDC_FILE   = $(SDC_FILE)

# PROCESS MONITOR VIEWS
PROCMON_DIR            ?= $(TILE_ROOT)/build/procmon
export PROCMON_LEF      = $(PROCMON_DIR)/posm_procmon.lef
export PROCMON_LIB_SLOW = $(PROCMON_DIR)/posm_procmon_ss.lib
export PROCMON_LIB_TYPICAL = $(PROCMON_DIR)/posm_procmon_tt.lib
export PROCMON_LIB_FAST = $(PROCMON_DIR)/posm_procmon_ff.lib
export ADDITIONAL_LEFS  = $(PROCMON_LEF)
export ADDITIONAL_LIBS  = $(PROCMON_LIB_SLOW)

# LIBRARIES AND CORNERS
# LVT comes first, so flops, taps and clock buffers are LVT. SLVT is only offered to repair.
export ASAP7_USE_VT    = LVT RVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(PROCMON_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(PROCMON_LIB_FAST)
# Only the typical timing view of the tile reads this corner.
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PROCMON_LIB_TYPICAL)
# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets this list itself, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export LAYER_PARASITICS_FILE = $(TILE_ROOT)/scripts/tile_rc.tcl

# FLOORPLAN
# Sized for 52% on the routed database: the tile routed at 8,139 um2 of placed cells, taps included
# and fill and decap left out, and 8,139 / 0.52 plus the 146 um2 keep-out gives 15,798 um2, a core
# of 125.7 um. The core is 467 rows by 2335 sites (126.09 um square), the size nearest that which
# keeps the top's channels between 9.5 and 10 um, with four rows of margin to the die.
export DIE_AREA        = 0 0 128.25 128.25
export CORE_AREA       = 1.08 1.08 127.17 127.17
export FOOTPRINT_TCL   = $(TILE_ROOT)/scripts/tile_floorplan.tcl
# The floorplan's repair sizes cells before any step has set the list of cells not to use, which the
# database does not keep, so the hook sets it again.
export PRE_FLOORPLAN_TCL = $(TILE_ROOT)/scripts/tile_dont_use.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TILE_ROOT)/scripts/tile_dont_use.tcl
export POST_FLOORPLAN_TCL = $(TILE_ROOT)/scripts/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL         = $(TILE_ROOT)/scripts/tile_pdn.tcl
export POST_PDN_TCL    = $(TILE_ROOT)/scripts/tile_pdn_procmon.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# PLACEMENT
export PLACE_DENSITY         = 0.58
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_ROOT)/scripts/scan_stitch.tcl
export TNS_END_PERCENT       = 100

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL          = $(TILE_ROOT)/scripts/tile_cts.tcl
# Repair keeps 10 ps of setup and 12 ps of hold in hand. With no setup margin, sign-off's extraction
# left one ingress path 0.04 ps short of setup. The hold repair also pads ends that already meet the
# margin, so the margin sets the tile's area: at 15 ps the routed tile of 0a54fe2 held 5,695 hold
# buffers and 53.37% utilization against the 52% target, and its worst ends inside the tile kept
# 13.1 ps at sign-off. At 12 ps the same netlist routed at 52.35% with 3,940 hold buffers, and
# sign-off read +8.1 ps of hold (an end inside the injector at FF) and +3.6 ps of setup.
export HOLD_SLACK_MARGIN     = 12
export SETUP_SLACK_MARGIN    = 10

# FINISHING
# The process monitor is a black box with no layout of its own.
export GDS_ALLOW_EMPTY = posm_procmon
