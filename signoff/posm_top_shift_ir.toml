include = ["signoff/posm_top.limits.toml", "signoff/posm_top_bumps.toml", "signoff/posm_top.common.toml"]

# POWER IN SHIFT MODE
# The shift case shifts random data through every chain with the four staggered shift clocks. The
# window is the busiest quarter of one shift cycle in the middle of the run, which the shift
# simulation picks from its switching activity (verification plan, section "Shift simulation").
[power]
mode = "shift"
workload = "+case=shift +quarter=0"
from_ns = "shift_window_from_ns"
to_ns = "shift_window_to_ns"
# The tile views carry no power, so each tile adds the power of its own shift-mode run in the same
# quarter of the shift cycle.
macro_mw.posm_tile = 12.06
