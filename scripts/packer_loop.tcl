source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TILE_STAGE).odb $::env(TILE_STAGE).sdc
set spef_file $::env(RESULTS_DIR)/$::env(TILE_STAGE).spef
if {[file exists $spef_file]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

# PACKER FILL-LEVEL LOOP
# The backlog register feeds itself through the two precomputed steps and the clamp.
set backlog [get_cells -hierarchical u_packer.backlog*]
puts "packer backlog registers: [llength $backlog]"
report_checks -path_delay max -scenes slow -from $backlog -to $backlog -group_path_count 1 -digits 1 \
  -fields {fanout}
report_checks -path_delay max -scenes slow -from $backlog -group_path_count 5 -endpoint_path_count 1 \
  -format end
