design = "designs/posm_top.json"
patience = 4

[files]
synth = "build/top/synth/posm_top.v"
def = "build/top/final/posm_top.def"
gds = "build/top/final/posm_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/posm_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/posm_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/posm_top_shift.sdc"]

# PORTS
# Functional budgets are the specification's (included limits). Scan ports in functional and
# capture mode, and every port in shift mode, keep the budgets of their SDC here, which counts them
# from the mean arrival of the core clock, or of the first and last stagger group's shift clock.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "rx*"
modes = ["shift"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "tx*"
modes = ["shift"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# HARDENED TILE
[[macro]]
name = "posm_tile"
# The same abstract as the flow's, with each M6 supply strap given as pieces, one around each M5
# strap of the tile, because the drop analysis draws a block's current at the middle of each pin
# shape.
lef = "build/tile/final/posm_tile_pieces.lef"
gds = "build/tile/final/posm_tile.gds"
lib = { slow = "build/tile/final/posm_tile_slow.lib", typical = "build/tile/final/posm_tile_typical.lib", fast = "build/tile/final/posm_tile_fast.lib" }
# Gate-level simulation of the top runs the tile's routed netlist in every tile. Its RTL, run from a
# random start, fires the packer's assertions at the first clock edges, while the tile's reset
# synchronizer still holds its random start value.
model = ["build/tile/final/posm_tile.v"]

[[macro]]
name = "posm_procmon"
lef = "views/posm_procmon.lef"
lib = { slow = "views/posm_procmon_ss.lib", typical = "views/posm_procmon_tt.lib", fast = "views/posm_procmon_ff.lib" }
model = ["views/posm_procmon_model.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan; the RTL only has the ports"

[[allow]]
what = "latch"
names = ["scan_lockup_chain*"]
reason = "DLLx1 lockup latches join the stagger groups on the top's own scan chains 64 to 67, open while the clock of the group before is low"

# CLOCK DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["u_core_reset.release_sync"]
to = ["u_apb_link_reset.release_meta", "u_apb_link_reset.release_hold", "u_apb_link_reset.link_n"]
reason = "a core reset starts the APB side's link reset at once; its release goes through the three flops of posm_link_reset on apb_clk"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.release_sync"]
to = ["u_core_link_reset.release_meta", "u_core_link_reset.release_hold", "u_core_link_reset.link_n"]
reason = "an APB reset starts the core side's link reset at once; its release goes through the three flops of posm_link_reset on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle", "u_apb_link_reset.link_n", "u_core_link_reset.link_n", "u_core_reset.release_sync"]
reason = "the top's APB bridge toggles and link resets, and the core reset state seen from the APB side, each through a two-flop posm_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_meta", "u_core_reset.release_sync"]
reason = "asynchronous assertion, release through the two-flop posm_reset_sync of the top's core domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.release_meta", "u_apb_reset.release_sync"]
reason = "asynchronous assertion, release through the two-flop posm_reset_sync of the top's APB domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
to = ["u_tile*.core_rst_n", "u_tile*.apb_rst_n"]
reason = "each tile releases both resets through its own two-flop posm_reset_sync, which the tile's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile*.scan_in"]
reason = "outside shift mode scan enable is low, so scan_in reaches only deselected scan inputs; the equivalence proofs of tile and top with scan_en at 0 find nothing else depending on it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_write", "u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata"]
to = ["u_apb_bridge.req_write", "u_apb_bridge.req_addr", "u_apb_bridge.req_wdata"]
reason = "direction, address and write data are held from the request toggle until the acknowledge returns; the core side takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.result_rdata", "u_apb_bridge.result_error"]
to = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "read data and the error flag are held by the core side until the acknowledge toggle is seen; the APB side takes them on the synchronized toggle"
