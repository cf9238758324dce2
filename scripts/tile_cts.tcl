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
