source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the clock port's driving cell into every arc, and the flow's copy of
# the constraints names the slow library for it, so those lines are left out.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sink [open $::env(RESULTS_DIR)/6_abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sink $line
  }
}
close $source
close $sink

# ONE CORNER A SESSION
# With both corners loaded, the fast view would get the slow clock-to-output times.
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
