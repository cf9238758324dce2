set view $::env(ABSTRACT_VIEW)
set mode $::env(ABSTRACT_MODE)
set corner $::env(ABSTRACT_CORNER)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
if {$view ni {abstract flat}} {
  error "ABSTRACT_VIEW is $view, not abstract or flat"
}

# INPUTS
set inputs {ABSTRACT_PROCMON_LIB ABSTRACT_TOP_NETLIST ABSTRACT_TOP_SPEF ABSTRACT_SDC}
if {$view eq "abstract"} {
  lappend inputs ABSTRACT_TILE_LIB
} else {
  lappend inputs ABSTRACT_TILE_NETLIST ABSTRACT_TILE_SPEF
}
foreach name $inputs {
  if {![file isfile $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

# LIBRARIES
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(ABSTRACT_PROCMON_LIB)
if {$view eq "abstract"} {
  read_liberty $::env(ABSTRACT_TILE_LIB)
}

# NETLISTS AND PARASITICS
# In the flat view every tile keeps its own hierarchy, so that read_spef -path finds its nets.
if {$view eq "abstract"} {
  read_verilog $::env(ABSTRACT_TOP_NETLIST)
  link_design posm_top
} else {
  read_verilog $::env(ABSTRACT_TILE_NETLIST)
  read_verilog $::env(ABSTRACT_TOP_NETLIST)
  link_design -hier posm_top
}
foreach tile $tiles {
  set cell [get_cells $tile]
  if {[get_property $cell ref_name] ne "posm_tile"} {
    error "$tile is not a posm_tile"
  }
  if {[get_property $cell is_hierarchical] != ($view eq "flat")} {
    error "$tile is [expr {$view eq "flat" ? {no module} : {a module}}] in the $view view"
  }
}
read_spef $::env(ABSTRACT_TOP_SPEF)
if {$view eq "flat"} {
  foreach tile $tiles {
    read_spef -path $tile $::env(ABSTRACT_TILE_SPEF)
  }
}

# CONSTRAINTS
# The abstract view reads the mode's constraints and writes them back with every port delay tied
# to its reference pin. The flat view reads that copy, because the mean clock arrival would
# otherwise count the tile registers there and move every top port delay by the difference.
set clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$view eq "abstract"} {
  write_sdc -digits 6 $::env(ABSTRACT_OUT).sdc
}

set report [open $::env(ABSTRACT_OUT).rpt w]
puts $report "tile pin timing view $view mode $mode corner $corner, times in ps"

# PARASITIC ANNOTATION
# Outputs that drive nothing have no net in the SPEF and are left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count in report_parasitic_annotation"
}
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
puts $report "figure unannotated_drivers $unannotated"
puts $report "figure unannotated_loaded_drivers [llength $missing]"
foreach name [lrange $missing 0 19] {
  puts $report "unannotated $name"
}

# TILE PINS
# Clocks, resets and the test controls are left out. A tile port that is neither timed here nor
# named as left out stops the run.
set timed {rx_data[*] rx_valid time_count[*] time_snap capture_start
           apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]
           apb_prdata[*] apb_pready apb_pslverr tx_data[*] tx_valid scan_in[*] scan_out[*]}
set other {apb_clk core_clk apb_rst_n core_rst_n test_mode scan_en shift_clk[*]}

proc matches {patterns port} {
  set count 0
  foreach pattern $patterns {
    incr count [string match [string map {[ \\[ ] \\]} $pattern] $port]
  }
  return $count
}

set pins {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    set port [get_property $pin name]
    set in_timed [matches $timed $port]
    set lists [expr {$in_timed + [matches $other $port]}]
    if {$lists != 1} {
      error "tile port $port is in $lists pin lists, not one"
    }
    if {$in_timed} {
      lappend pins $pin
    }
  }
}

# WORST PATH THROUGH EACH PIN
# One search per pin and check. In the abstract the pin is a leaf pin of the tile cell, in the flat
# view a hierarchical pin, and the same query serves both. A path under set_max_delay or
# set_min_delay is marked as bounded, the others as clocked.
proc worst_through {pin side} {
  set worst {}
  foreach end [find_timing_paths -path_delay $side -through $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack [expr {[$end is_path_delay] ? "bounded" : "clocked"}] \
                   [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  if {![llength $worst]} {
    return [list none - - -]
  }
  return [list [format %.2f [lindex $worst 0]] {*}[lrange $worst 1 3]]
}

puts $report "\nPINS"
puts $report [join {pin direction setup setup_kind setup_from setup_to hold hold_kind hold_from hold_to} \t]
foreach pin $pins {
  set row [list [get_full_name $pin] [get_property $pin direction]]
  foreach side {max min} {
    lappend row {*}[worst_through $pin $side]
  }
  puts $report [join $row \t]
}
puts $report "END pins [llength $pins]"
close $report
