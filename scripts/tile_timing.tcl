source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_STAGE).odb $::env(TILE_STAGE).sdc
set spef_file $::env(RESULTS_DIR)/$::env(TILE_STAGE).spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# SETUP
report_worst_slack -max
report_tns
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 40 -endpoint_path_count 1 \
  -format end
report_checks -path_delay max -scenes slow -path_group core_clk -group_path_count 3 -fields {slew cap fanout} \
  -digits 1

# HOLD
report_worst_slack -min
foreach scene {slow fast} {
  puts "hold at $scene"
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end
}
report_checks -path_delay min -group_path_count 10 -format end
