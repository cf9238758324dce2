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
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# OBSTRUCTIONS ON METAL ONLY
# The abstract also blocks the implant layers of the three threshold voltages. The top needs only
# the obstructions on M1 to M6, so the others are dropped.
set source [open $lef_file]
set lines [split [read $source] "\n"]
close $source
set sink [open $lef_file w]
set in_obstruction 0
set keep 1
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] == "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] == "END"} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [lindex $words 0] == "LAYER"} {
    set keep [regexp {^M[1-6]$} [lindex $words 1]]
  }
  if {$keep} {
    puts $sink $line
  }
}
close $sink
