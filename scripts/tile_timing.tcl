source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_STAGE).odb $::env(TILE_STAGE).sdc
estimate_parasitics -placement

# SETUP
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 40 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 3 -fields {slew cap fanout} \
  -digits 1

# HOLD
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end
