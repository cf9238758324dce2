# Flat timing of posm_top with all eight tiles as netlists, from the sign-off runs' netlists and
# parasitics. Run in sta: sta -no_init -exit scripts/flat_timing.tcl, with the environment below.
#   TOP_OUT, TILE_OUT  sign-off output folders of the top and of the tile
#   MODE               func, capture or shift
#   CORNER             slow or fast
#   REPORT             file that receives the figures

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(CORNER)
set mode $::env(MODE)
set flavor [dict get {slow SS fast FF} $corner]

# LIBRARIES
foreach lib [glob $platform/asap7sc7p5t_*_{R,L,SL}VT_${flavor}_*.lib*] {
  read_liberty $lib
}
foreach lib [glob -nocomplain views/posm_procmon_[string tolower [string index $flavor 0]][string tolower [string index $flavor 1]].lib] {
  read_liberty $lib
}

# NETLISTS
read_verilog $::env(TILE_OUT)/layout/final.v
read_verilog $::env(TOP_OUT)/layout/final.v
link_design posm_top

# PARASITICS
set spef_name [dict get {slow SS fast FF} $corner]
read_spef [lindex [glob $::env(TOP_OUT)/parasitics/*${spef_name}*.spef] 0]
foreach index {0 1 2 3 4 5 6 7} {
  read_spef -path u_tile$index [lindex [glob $::env(TILE_OUT)/parasitics/*${spef_name}*.spef] 0]
}

# CONSTRAINTS
read_sdc constraints/posm_top_${mode}.sdc
set_propagated_clock [all_clocks]

# FIGURES
set out [open $::env(REPORT) w]
puts $out "mode $mode corner $corner"
puts $out "setup_wns_ps [worst_slack -max]"
puts $out "setup_tns_ps [total_negative_slack -max]"
puts $out "hold_wns_ps [worst_slack -min]"
puts $out "hold_tns_ps [total_negative_slack -min]"
close $out
report_checks -path_delay max -group_path_count 5 -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
