include = ["signoff/posm_tile.limits.toml", "signoff/posm_tile.common.toml"]

# POWER
# The virus case keeps every lane busy with injections and recoveries. The supply pins on M6 feed the
# grid, so no sources are named.
[power]
mode = "func"
workload = "case=workload"
