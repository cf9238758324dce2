# HOLD REPAIR SETTINGS
# The global route step repairs setup and hold after this hook. The calling make passes the
# router's settings for hold repair as a hook (see tools/): the repair pads only the ends that miss
# the hold margin.
source_env_var_if_exists TILE_HOLD_REPAIR_TCL
