# INPUTS
foreach name {BUDGETS_TILE_LIB BUDGETS_PROCMON_LIB BUDGETS_TOP_NETLIST BUDGETS_TOP_SPEF
              BUDGETS_TOP_SDC BUDGETS_TILE_SDC} {
  if {![file isfile $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

# TILE BUDGETS
# Read from the tile constraints themselves (see tile_sdc_budgets.tcl).
source [file join [file dirname [info script]] tile_sdc_budgets.tcl]
posm_read_tile_budgets $::env(BUDGETS_TILE_SDC)
set tile_uncertainty $::tile_uncertainty

# LIBRARIES
set corner SS
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(BUDGETS_PROCMON_LIB)
read_liberty $::env(BUDGETS_TILE_LIB)

# NETLIST AND PARASITICS
read_verilog $::env(BUDGETS_TOP_NETLIST)
link_design posm_top
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
foreach tile $tiles {
  if {[get_property [get_cells $tile] ref_name] ne "posm_tile"} {
    error "$tile is not a posm_tile"
  }
}
read_spef $::env(BUDGETS_TOP_SPEF)

# CONSTRAINTS
set clock_tree_built 1
read_sdc $::env(BUDGETS_TOP_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# PIN GROUPS
# Name, direction, clock, tile ports and whether the tile budget is judged. The top bounds the scan
# ports by one shift period with set_max_delay, so their figures are only listed and do not compare
# with the tile budget.
set groups {
  rx       input  core_clk {rx_data[*] rx_valid}                                    judged
  timebase input  core_clk {time_count[*] time_snap}                                judged
  capture  input  core_clk {capture_start}                                          judged
  apb_in   input  apb_clk  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]} judged
  tx       output core_clk {tx_data[*] tx_valid}                                    judged
  apb_out  output apb_clk  {apb_prdata[*] apb_pready apb_pslverr}                   judged
  scan_in  input  core_clk {scan_in[*]}                                             listed
  scan_out output core_clk {scan_out[*]}                                            listed
}

# A tile port in no group would go unchecked, so it stops the run. Clocks, resets and the test
# controls have budgets of another kind.
set other {apb_clk core_clk apb_rst_n core_rst_n test_mode scan_en shift_clk[*]}
foreach pin [get_pins [lindex $tiles 0]/*] {
  set port [get_property $pin name]
  set known [matches $other $port]
  foreach {name direction clock ports kind} $groups {
    incr known [matches $ports $port]
  }
  if {$known != 1} {
    error "tile port $port is in $known pin groups, not one"
  }
}

# MEAN CLOCK ARRIVAL
# The tile views count as macros, which the mean leaves out, so it is taken over the top's own
# registers alone. The flat timing counts the tiles' registers as well.
set report [open $::env(BUDGETS_OUT).rpt w]
puts $report "tile port budgets in the routed top, mode func, corner $corner, times in ps"
puts $report "tile constraints $::env(BUDGETS_TILE_SDC), setup uncertainty $tile_uncertainty"
foreach clock {core_clk apb_clk} {
  set mean($clock) [mean_clock_arrival $clock]
  set period($clock) [get_property [get_clocks $clock] period]
  puts $report [format "clock %s period %.2f mean_arrival %.2f" $clock $period($clock) $mean($clock)]
}

# MEASUREMENT
# An input counts from the latest arrival at the tile pin, which is a setup end in the view. Rise
# and fall are searched apart, so that the worst path of each is also the latest one.
#
# An output counts from the required time at the tile pin, the earliest over every path that the
# pin starts. On a path each point's required time is its arrival plus the path slack, which is
# the endpoint's required time less the delay from the pin on, with the common clock path credit
# of that pair of registers included. That required time already has the top's setup uncertainty
# taken off, and the tile's own output check takes off its own as well, so the tile's uncertainty
# is taken back out of the figure.
proc keep {name figure edge} {
  upvar found found
  if {![dict exists $found $name] || $figure > [lindex [dict get $found $name] 0]} {
    dict set found $name [list $figure $edge]
  }
}

proc measure {direction clock pins} {
  global mean period
  set from [get_clocks $clock]
  set found {}
  if {$direction eq "input"} {
    foreach edge {-rise_to -fall_to} {
      foreach end [find_timing_paths -path_delay max -from $from $edge $pins \
                     -endpoint_path_count 1 -group_path_count 10000000] {
        if {[get_name [get_property $end endpoint_clock]] eq $clock} {
          keep [get_full_name [get_property $end endpoint]] \
            [expr {[get_property $end arrival] - $mean($clock)}] $edge
        }
      }
    }
    return $found
  }
  foreach pin $pins {
    set name [get_full_name $pin]
    foreach edge {-rise_through -fall_through} {
      foreach end [find_timing_paths -path_delay max -from $from $edge $pin -to $from \
                     -endpoint_path_count 1 -group_path_count 10000000] {
        foreach point [get_property $end points] {
          if {[get_full_name [get_property $point pin]] eq $name} {
            keep $name [expr {$period($clock) + $mean($clock) - [get_property $point required] \
                                - $::tile_uncertainty}] $edge
          }
        }
      }
    }
  }
  return $found
}

# VERDICT
set failed 0
set worst_paths {}
foreach {name direction clock ports kind} $groups {
  set pins [get_pins [concat {*}[lmap tile $tiles { lmap port $ports { string cat $tile/$port } }]]]
  set found [measure $direction $clock $pins]

  set budget ""
  foreach pin $pins {
    set port [get_property $pin name]
    set value [budget_of $direction $clock $port]
    if {$value eq ""} {
      error "the tile constraints give $port no -max $direction delay on $clock"
    }
    if {$budget eq "" || $value < $budget} {
      set budget $value
    }
  }

  set unmeasured [expr {[llength $pins] - [dict size $found]}]
  set line [format "group %s %s clock %s" $name $direction $clock]
  if {[dict size $found] == 0} {
    append line [format " measured none budget %.2f" $budget]
    set verdict [expr {$kind eq "judged" ? "FAIL" : "listed"}]
  } else {
    lassign [lsort -real -decreasing -stride 2 -index {1 0} $found] worst figure
    lassign $figure measured edge
    set from [get_clocks $clock]
    if {$direction eq "input"} {
      lappend worst_paths [list -from $from $edge [get_pins $worst]]
    } else {
      lappend worst_paths [list -from $from $edge [get_pins $worst] -to $from]
    }
    regexp {^([^/]+)/(.*)$} $worst -> tile port
    append line [format " measured %.2f budget %.2f" $measured $budget]
    if {$kind ne "judged"} {
      set verdict listed
    } else {
      append line [format " margin %.2f" [expr {$budget - $measured}]]
      set verdict [expr {$measured <= $budget ? "PASS" : "FAIL"}]
    }
    append line " tile $tile pin $port"
  }
  append line " pins [llength $pins] unmeasured $unmeasured $verdict"
  if {$verdict eq "FAIL"} {
    incr failed
  }
  puts $report $line
  puts $line
}

# WORST PATHS
foreach selection $worst_paths {
  with_output_to_variable path {
    report_checks -path_delay max {*}$selection -format full_clock_expanded -digits 2
  }
  puts $report "\n$path"
}
close $report

if {$failed} {
  puts "tile budgets: failing pin groups $failed"
  exit 1
}
