design = "designs/posm_tile.json"
patience = 3


[files]
synth = "build/tile/synth/posm_tile.v"
def = "build/tile/final/posm_tile.def"
gds = "build/tile/final/posm_tile.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/posm_tile_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/posm_tile_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/posm_tile_shift.sdc"]

# PORTS
# Budgets in functional and capture mode count from the mean core clock arrival at the tile's
# registers; the top's layout sets them (specification, section "Tile port budgets"). In shift mode
# the data ports count from the first and last stagger group's shift clock.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

[[timing.port]]
name = "rx_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "tx_*"
modes = ["func", "capture"]
output_ns = [0.0, 0.70]

[[timing.port]]
name = "time_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "capture_start"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture"]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "apb_*"
modes = ["func", "capture"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.5]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "time_*"
modes = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 1.0]

# PROCESS MONITOR BLACK BOX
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
reason = "DLLx1 lockup latches join the stagger groups on each scan chain, open while the clock of the group before is low"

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
from = ["u_apb_bridge.request_toggle", "u_apb_bridge.acknowledge_toggle", "u_apb_link_reset.link_n", "u_core_link_reset.link_n", "u_core_reset.release_sync", "u_procmon.osc_div"]
reason = "APB bridge toggles and link resets, and the core reset state seen from the APB side, each through a two-flop posm_sync; osc_div is the free-running monitor output"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.release_meta", "u_core_reset.release_sync"]
reason = "asynchronous assertion, release through the two-flop posm_reset_sync of the core domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.release_meta", "u_apb_reset.release_sync"]
reason = "asynchronous assertion, release through the two-flop posm_reset_sync of the APB domain"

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
