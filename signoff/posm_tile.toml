include = "signoff/posm_tile.limits.toml"
design = "designs/posm_tile.json"
patience = 3

[vars]
ir = "func"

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
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2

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
