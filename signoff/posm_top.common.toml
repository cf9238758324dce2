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
lef = "build/tile/final/posm_tile.lef"
gds = "build/tile/final/posm_tile.gds"
lib = { slow = "build/tile/final/posm_tile_slow.lib", typical = "build/tile/final/posm_tile_typical.lib", fast = "build/tile/final/posm_tile_fast.lib" }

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
