# HOLD REPAIR SETTINGS
# The calling make passes the router's settings for hold repair as a hook (see tools/): the repair
# pads only the ends that miss the hold margin.
source_env_var_if_exists TOP_HOLD_REPAIR_TCL

# The platform keeps a quarter of every layer back. At the top the only crowding is local, where
# the channels open into the strip, and a few edges there overflowed by one or two tracks, so 15%
# is kept back instead. Detailed routing stays clean at that. This is set before global routing
# only, since the placer reads the adjustment too.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
