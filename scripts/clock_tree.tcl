source [file join [file dirname [info script]] flat_design.tcl]

# CONSTRAINTS
# The implementation constraints leave test_mode and scan_en free, so every clock reaches all the
# registers behind the group muxes, as the tree builder saw them. Derates are taken off, so that
# the latencies are those of the tree itself.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# LATENCY
set report [open $::env(FLAT_OUT).rpt w]
puts $report "clock tree of $level at $corner, times in ps"
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
puts $report "clocks $clocks"
foreach clock $clocks {
  puts $report [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
}
with_output_to_variable latency { report_clock_latency -digits 2 }
puts $report $latency
close $report
