TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = posm_top
export DESIGN_NICKNAME = posm_top
export PLATFORM = asap7

# DESIGN
# The netlist, the SDC and the tile views come in from the calling make.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC_FILE)
export ADDITIONAL_LEFS = $(TOP_TILE_LEF)

# LIBRARIES AND CORNERS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_TILE_FAST_LIB)
export ADDITIONAL_LIBS = $(TOP_TILE_SLOW_LIB)

# FLOORPLAN
# One column of eight tiles, tile 0 at the north, with the strip of top logic to the east.
# The die follows the tile's abstract. Tile corners sit on 1.728 um in x and 2.16 um in y, the
# common multiples of the site, row and M3 to M7 track pitches, so that the tile's pins stay on
# the top's tracks. The tile pitch is the smallest such step that leaves a channel of 7.8 um,
# so the channel stays under 10 um.
export TOP_CORE_MARGIN = 1.08
export TOP_TILE_X0 = 5.184
export TOP_TILE_Y0 = 10.8
export TOP_MIN_CHANNEL = 7.8
export TOP_NORTH_GAP = 3.24
export TOP_STRIP_WIDTH = 37.8
TOP_TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TOP_TILE_LEF))
TOP_GEOMETRY := $(shell python3 -c 'import math, sys; w, h = map(float, sys.argv[1:3]); \
  pitch = math.ceil((h + $(TOP_MIN_CHANNEL)) / 2.16 - 1e-6) * 2.16; \
  x1 = $(TOP_TILE_X0) + w + $(TOP_STRIP_WIDTH); y1 = $(TOP_TILE_Y0) + 7 * pitch + h + $(TOP_NORTH_GAP); \
  print(f"{pitch:.3f} {x1:.3f} {y1:.3f} {x1 + $(TOP_CORE_MARGIN):.3f} {y1 + $(TOP_CORE_MARGIN):.3f}")' \
  $(TOP_TILE_SIZE))
export TOP_TILE_PITCH = $(word 1,$(TOP_GEOMETRY))
export CORE_AREA = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) $(word 2,$(TOP_GEOMETRY)) $(word 3,$(TOP_GEOMETRY))
export DIE_AREA = 0 0 $(word 4,$(TOP_GEOMETRY)) $(word 5,$(TOP_GEOMETRY))
export FOOTPRINT_TCL = $(TOP_ROOT)/scripts/top_floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08

# POWER GRID
export PDN_TCL = $(TOP_ROOT)/scripts/top_pdn.tcl
export TOP_BUMP_FILE = $(TOP_BUMPS)/bumps.tcl

# ROUTING LAYERS
# M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets this list itself, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# CLOCK TREE AND REPAIR
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0
