# HOLD REPAIR SETTINGS
# The calling make passes the router's settings for hold repair as a hook (see tools/): the repair
# pads only the ends that miss the hold margin.
source_env_var_if_exists TILE_HOLD_REPAIR_TCL

# Port budgets follow the built tree, so the constraints are read again with the tree marked as built
# and timing is repaired here rather than inside the clock tree step.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
