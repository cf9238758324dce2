include = ["signoff/posm_tile.limits.toml", "signoff/posm_tile.common.toml"]

# POWER IN SHIFT MODE
# The shift case shifts random data through every chain with the four staggered shift clocks. The
# window is the busiest quarter of one shift cycle in the middle of the run, which the shift
# simulation picks from its switching activity (verification plan, section "Shift simulation").
[power]
mode = "shift"
workload = "+case=shift +quarter=0"
from_ns = "shift_window_from_ns"
to_ns = "shift_window_to_ns"
