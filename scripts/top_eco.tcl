# Timing ECO on the routed top, between detailed routing and finishing. The flow repairs with
# test_mode and scan_en free and on global-route parasitics, and left hold buffers on the ingress
# paths that cost them their setup margin in functional mode. Here both corners are judged in
# functional mode on extracted wires: setup repair may take buffers out where hold allows, and hold
# repair then mends what is left. Reads and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)

# EXTRACTION
# The extracted wires reach the timer only through a SPEF file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_before.spef

# FUNCTIONAL MODE CONSTRAINTS
# Read after the wires, because the port budgets count from the mean clock arrival, which the
# wires move.
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_dont_use $::env(DONT_USE_CELLS)

# INGRESS HOLD
# Sign-off, timing one corner at a time, found 17 ingress paths 4.7 ps short of hold at FF where
# this session's timing saw them met. Ingress hold is therefore repaired against 15 ps less.
set_input_delay {*}[at_mean_arrival core_clk] -min -15 [get_ports {rx*_data[*] rx*_valid}]

puts "before the ECO"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# PIN PLACES OF EVERY NET
# Nets whose pins change or move lose their wires, so that the router lays them again.
proc net_pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

remove_fillers
set before [net_pin_places]
global_route -start_incremental

# CLOCK SLEW
# Sign-off's extraction reads clock slew at TT up to 1.2 times this session's at SS, against a
# limit of 60 ps, so a leaf buffer whose sinks see more than 45 ps here is made one size larger.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized {}
foreach pin [all_registers -clock_pins] {
  if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew] || $slew <= 45} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set name [get_full_name $driver]
  set size [lsearch $leaf_sizes [get_property $driver ref_name]]
  if {$name in $resized} {
    continue
  }
  if {$size < 0 || $size == [llength $leaf_sizes] - 1} {
    puts [format "clock slew %.1f ps at %s: driver %s (%s) not resized" $slew [get_full_name $pin] $name [get_property $driver ref_name]]
    continue
  }
  replace_cell $driver [lindex $leaf_sizes [expr {$size + 1}]]
  lappend resized $name
  puts [format "clock slew %.1f ps at %s: %s made %s" $slew [get_full_name $pin] $name [lindex $leaf_sizes [expr {$size + 1}]]]
}

# RESET RELEASE
# The top's core reset synchronizer drives the synchronous reset of every register of the top
# through a buffer tree, which sign-off found 18 ps short of setup. The synchronizer sits at the
# end of a chain of small buffers that the tree builder laid to balance it, so its two flops are
# clocked two buffers earlier, which gains about 40 ps. Three buffers earlier, with the clock root
# at mid-height, put them on a trunk net whose slew at the flops was 105 ps at TT.
foreach name {u_core_reset.release_meta$_DFF_PN0_ u_core_reset.release_sync$_DFF_PN0_} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "top_eco: no register $name"
  }
  set clock_pin [$inst findITerm CLK]
  for {set level 0} {$level < 2} {incr level} {
    set net [$clock_pin getNet]
    set driver [[$net getFirstOutput] getInst]
    if {![string match "clkbuf*" [$driver getName]]} {
      break
    }
    foreach other [$driver getITerms] {
      if {[$other isInputSignal]} {
        set parent [$other getNet]
      }
    }
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "reset release: $name moved from [$net getName] to [$parent getName]"
  }
}

# REPAIR
repair_timing -setup -setup_margin 40 -skip_gate_cloning -skip_remap -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# ROUTING OF THE CHANGED NETS
set after [net_pin_places]
set changed 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [[ord::get_db_block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "nets to route again: $changed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
if {![design_is_routed]} {
  error "top_eco: nets are left unrouted"
}

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "after the ECO"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(RESULTS_DIR)/5_route.odb
