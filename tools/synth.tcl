set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT_DIR)
set sources    $::env(SYNTH_SOURCES)
set sdc_file   $::env(SYNTH_SDC)
set sdc_helper $::env(SYNTH_SDC_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# Worst-case corner only, LVT and RVT. SLVT stays out of synthesis and is left to repair.
read_liberty $::env(SYNTH_LIBS)
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTER POLICY
# Keep every register as written, so that the RTL check of sign-off and the equivalence check pair
# registers by name, and never store a complement on the inverting scan flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -rebuild parities

# DESIGN
# Black boxes (modules with their own views) and top-level parameters are optional.
set read_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend read_options -blackbox $module
  }
}
if {[info exists ::env(SYNTH_PARAMETERS)]} {
  foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend read_options -parameter $assignment
  }
}
read_rtl -top $top {*}$read_options {*}$sources
link_design $top
read_sdc -read_dir $sdc_helper $sdc_file

# WIRES
set_wire_rc -signal -layers {M2 M3 M4 M5}

# The inner stages guide the equivalence check of the placed netlist.
synthesize -effort high -stages $out_dir/stages
report_results
report_estimate -path_count 5
report_cell_usage
report_checks -path_count 5 -group_path_count 5
write_netlist $out_dir/$top.v
