TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = posm_top
export DESIGN_NICKNAME = posm_top
export PLATFORM = asap7

# DESIGN
# The netlist, the SDC and the tile views come in from the calling make.
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_SDC_FILE)
# The clock tree hook reads the constraints again, after the flow has dropped SDC_FILE.
export TOP_SDC_FILE
export ADDITIONAL_LEFS = $(TOP_TILE_LEF)
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export LAYER_PARASITICS_FILE = $(TOP_ROOT)/scripts/top_rc.tcl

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
# the top's tracks. The rows west of the column hold the hold buffers of the rx inputs, about two
# for each of the 776 pins. The tile pitch is the smallest such step that leaves a channel of 9.5 um,
# so the channel stays under 10 um. At 7.8 um the channel under the middle tile overflowed where
# its south pins turn into the strip.
export TOP_CORE_MARGIN = 1.08
export TOP_TILE_X0 = 10.368
export TOP_TILE_Y0 = 10.8
export TOP_MIN_CHANNEL = 9.5
export TOP_NORTH_GAP = 3.24
export TOP_STRIP_WIDTH = 39.744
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
export POST_TAPCELL_TCL = $(TOP_ROOT)/scripts/top_clock_root.tcl
export MACRO_PLACE_HALO = 2.16 2.16
# The channels carry wires only. With rows in them the placer filled the channel nearest the middle
# of the strip with logic and hold buffers, and global routing overflowed there, so the row halo
# above and below each tile is half a channel and takes all their rows. Beside the tiles the halo
# is 3.24 um, because global routing overflowed where the channel under the middle tile turns into
# the strip, with the rows starting 2.16 um from the tile.
export MACRO_ROWS_HALO_X = 3.24
export MACRO_ROWS_HALO_Y = 5.4

# FINISHING
# The tile's GDS refers to the process monitor, a black box with no layout of its own.
export GDS_ALLOW_EMPTY = posm_procmon

# POWER GRID
export PDN_TCL = $(TOP_ROOT)/scripts/top_pdn.tcl
export TOP_BUMP_FILE = $(TOP_BUMPS)/bumps.tcl

# ROUTING LAYERS
# M8 and M9 carry the supply only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TOP_ROOT)/scripts/top_fastroute.tcl

# SCAN
# The top's own flops form chains 64 to 67, swapped after the floorplan and stitched by location
# after global placement like the tile's.
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/scripts/scan_swap.tcl
# GLOBAL PLACEMENT
# The west rows are kept out of global placement, and the egress stage registers moved towards
# their tiles before the chains are stitched (see the two scripts).
export PRE_GLOBAL_PLACE_TCL = $(TOP_ROOT)/scripts/top_west_keepout.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_ROOT)/scripts/top_global_place_post.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 64

# PLACEMENT
export PRE_RESIZE_TCL = $(TOP_ROOT)/scripts/top_tile_feeds.tcl
# DFFHQx4 and DFFLQx4 have no scan twin. The platform sets this list itself, so it is overridden.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export PLACE_DENSITY = 0.55
export TNS_END_PERCENT = 100

# CLOCK TREE AND REPAIR
# The tree takes the tiles' core_clk pins with the insertion delay of their timing view, so the
# top's registers at the tile boundary are clocked as late as the tile's own. Skew is bounded,
# because the tree would otherwise spend it on timing.
# The tree is built of LVT buffers, since the die is 1.1 mm tall and every 100 ps of latency costs
# about 10 ps of setup or hold through the 5% derates. Only the upper half of its levels get the
# wide spacing rule. With the tiles covering most of the core the builder gave it to every level,
# the nets into the tiles too, and those overflowed at the tiles' clock pins.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40 -apply_ndr half \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/scripts/top_cts.tcl
# Buffers ahead of the pulse gate, each about 15 ps at FF and 25 ps at SS. With hold repaired only
# where an end misses, four left 3,004 hold buffers where five left 3,295, because the tile-to-top
# paths into the cross-connect stages gained more than the rx inputs lost. Since the west rows are
# kept out of global placement and the egress stages moved, the tree reaches the top's registers
# later against the tiles' own: with four, the top's mean arrival lay 81 ps after that of all
# registers at SS, and flat timing, which counts port delays from the latter, missed rx hold by
# 24.1 ps at FF and tx setup by 3.8 ps. Two pass flat timing with 2,241 hold buffers.
export TOP_GATE_DELAY_STAGES = 2
# Hold is repaired to 15 ps at the tree and at global route, and the ECO keeps 5 on extracted
# wires. With 10 here the top's hold buffers fell from 3,295 to 2,915 cells, but sign-off's hold
# slack fell from 8.8 to 4.0 ps.
export HOLD_SLACK_MARGIN = 15
# The ECO repairs ingress hold against a minimum input delay this far below 0 (ps). Timed flat,
# against the mean arrival of every register, tiles' included, the rx inputs came 3.3 ps short of
# hold at FF with 15 here (81 endpoints) and met with 25, for 272 more hold buffers. With 30 the
# ECO put a third buffer on most rx inputs, which then missed setup by 13.5 ps at SS.
export TOP_INGRESS_HOLD_MARGIN = 25
export SETUP_SLACK_MARGIN = 0
# The ECO keeps each tile input this far (ps) inside the tile's own input budget. It reads the
# budgets from the tile constraints, as the tile-budgets check does, for these groups of tile pins,
# each of which has one budget there.
export TOP_TILE_BUDGET_MARGIN = 10
export TOP_TILE_SDC           = $(TOP_ROOT)/constraints/posm_tile_func.sdc
export TOP_TILE_INPUT_GROUPS  = {time_count[*] time_snap capture_start} {rx_data[*] rx_valid}
# The ECO measures these inputs again on its routed and extracted result, and repeats the pass and
# the routing, up to this many times, while one lies less than the routed margin (ps) inside its
# budget. The ECO's session then reads what the tile-budgets check reads.
export TOP_TILE_BUDGET_ROUTED_MARGIN = 3
export TOP_TILE_BUDGET_ROUNDS = 2
# The ECO extracts its routed database in OpenROAD, whose extraction gives sign-off's capacitances
# (scripts/extract_def.tcl); this names the OpenROAD binary.
export TOP_EXTRACT_EXE ?= openroad
