include = ["signoff/posm_top.limits.toml", "signoff/posm_top_bumps.toml", "signoff/posm_top.common.toml"]

# POWER
# The virus case keeps every lane busy with injections and recoveries.
[power]
mode = "func"
workload = "case=workload"
# The tile views carry no power, so each tile adds its own whole run's power on the virus workload.
macro_mw.posm_tile = 20.48
