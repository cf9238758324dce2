# Port budgets follow the built tree, so the constraints are read again with the tree marked as built
# and timing is repaired here rather than inside the clock tree step.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

source [file join [file dirname $::env(POST_CTS_TCL)] top_late_sinks.tcl]
# A second pass takes a sink that is still late one more buffer up.
posm_move_late_sinks core_clk 30 25 40 24
posm_move_late_sinks core_clk 30 25 40 24

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
