# Timing ECO on the routed top, between detailed routing and finishing. The flow repairs with
# test_mode and scan_en free and on global-route parasitics, and left hold buffers on the ingress
# paths that cost them their setup margin in functional mode. Here both corners are judged in
# functional mode on extracted wires: setup repair may take buffers out where hold allows, and hold
# repair then mends what is left. Reads and writes 5_route.odb.
#
# A second session (TOP_ECO_MODE = shift) then repairs hold alone in shift mode, at both corners,
# on the scan paths that the first leaves as they are: with two buffers ahead of the pulse gate,
# sign-off found five scan inputs of the egress stages up to 9.5 ps short of hold at FF.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# HOLD REPAIR SETTINGS
# The calling make passes the router's settings for hold repair as a hook (see tools/): the repair
# pads only the ends that miss the hold margin.
source_env_var_if_exists TOP_HOLD_REPAIR_TCL

# TILE INPUT BUDGETS, READ FROM THE TILE CONSTRAINTS
set ::posm_scripts [file dirname [file normalize [info script]]]
source [file join $::posm_scripts tile_sdc_budgets.tcl]

# MODE
set eco_mode [expr {[info exists ::env(TOP_ECO_MODE)] ? $::env(TOP_ECO_MODE) : "func"}]
if {$eco_mode ni {func shift}} {
  error "top_eco: TOP_ECO_MODE must be func or shift, not $eco_mode"
}
set spef_stem [expr {$eco_mode eq "func" ? "5_4_eco" : "5_4_eco_shift"}]

read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(LAYER_PARASITICS_FILE)

# EXTRACTION
# The design is written as DEF and extracted in OpenROAD (TOP_EXTRACT_EXE, scripts/extract_def.tcl),
# whose extraction gives sign-off's capacitances, with the via resistances that this session has
# from the platform's layer settings, and the timer reads the SPEF. The router's own
# extraction read a group root's clock net 15% lighter, and this session then found 11 ps of hold
# slack where sign-off found the path 0.15 ps short.
proc posm_extract {stem} {
  set def $::env(RESULTS_DIR)/$stem.def
  set spef $::env(RESULTS_DIR)/$stem.spef
  file delete -force $def $spef
  write_def $def
  set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_RULES) $::env(RCX_RULES)
  set ::env(EXTRACT_SPEF) $spef
  set cuts {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
      lappend cuts [$layer getName] [$layer getResistance]
    }
  }
  if {![llength $cuts]} {
    error "top_eco: the session's via layers have no resistance"
  }
  set ::env(EXTRACT_CUTS) $cuts
  set log $::env(LOG_DIR)/${stem}_extract.log
  if {[catch {exec $::env(TOP_EXTRACT_EXE) -exit -no_init -threads $::env(NUM_CORES) \
                [file join $::posm_scripts extract_def.tcl] >& $log} message]} {
    error "top_eco: the extraction of $stem failed ($message), see $log"
  }
  if {![file isfile $spef]} {
    error "top_eco: the extraction of $stem wrote no SPEF, see $log"
  }
  file delete $def
  read_spef $spef
}
posm_extract ${spef_stem}_before

# CONSTRAINTS OF THE MODE
# Read after the wires, because the port budgets count from the mean clock arrival, which the
# wires move.
set ::clock_tree_built 1
source [expr {$eco_mode eq "func" ? $::env(TOP_FUNC_SDC) : $::env(TOP_SHIFT_SDC)}]
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
set_dont_use $::env(DONT_USE_CELLS)

# INGRESS HOLD
# Flat timing counts the rx input delays from the mean arrival of every register, the tiles'
# included, which this session cannot see. Ingress hold is therefore repaired against less than the
# budget's minimum delay of 0, by TOP_INGRESS_HOLD_MARGIN (see the flow settings for its value and
# reason).
if {$eco_mode eq "func"} {
  set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::env(TOP_INGRESS_HOLD_MARGIN)}] \
    [get_ports {rx*_data[*] rx*_valid}]
}

puts "before the ECO"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# PIN PLACES OF EVERY NET
# Nets whose pins change or move lose their wires, so that the router lays them again. A resized
# cell keeps its place but not its pin shapes, so the master is part of a pin's place.
proc net_pin_places {} {
  set places [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]/[[$inst getMaster] getName]"
    }
    dict set places [$net getName] [lsort $pins]
  }
  return $places
}

remove_fillers
set places_before [net_pin_places]
global_route -start_incremental

# CLOCK SLEW
# Sign-off's limit is 60 ps. While this session timed the router's own extraction, sign-off read
# clock slew at TT up to 1.2 times this session's at SS, so a leaf buffer whose sinks see more than
# 45 ps here is made larger, one size at a time, until they see 45 ps or it is the largest. One
# size alone left a time stage's leaf at 60.6 ps here, which sign-off read as 73 ps. The screen is
# kept with OpenROAD's extraction.
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set resized {}
# In shift mode the clock network is that of the functional session, and is left as it is.
set slew_pins {}
if {$eco_mode eq "func"} {
  set slew_pins [all_registers -clock_pins]
}
foreach pin $slew_pins {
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
  set slew_before $slew
  while {$slew > 45 && $size < [llength $leaf_sizes] - 1} {
    incr size
    replace_cell $driver [lindex $leaf_sizes $size]
    set slew [get_property $pin slew_max]
  }
  lappend resized $name
  puts [format "clock slew %.1f ps at %s: %s made %s, now %.1f ps" $slew_before [get_full_name $pin] $name \
    [lindex $leaf_sizes $size] $slew]
}

# A leaf that is already the largest and still gives its sinks more than 45 ps drives a long net.
# It gets a twin of the same size on the same input, placed among the farther half of its sinks,
# which move to the twin's own net, so that their latency stays that of the leaf. The time stage
# beside tile 7 needed this: 53.4 ps here with the largest leaf, which sign-off reads near 64 ps.
set block [ord::get_db_block]
set split {}
foreach pin $slew_pins {
  if {[catch {get_property $pin slew_max} slew] || ![string is double -strict $slew] || $slew <= 45} {
    continue
  }
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
  set name [get_full_name $driver]
  if {$name in $split || [get_property $driver ref_name] ne [lindex $leaf_sizes end]} {
    continue
  }
  lappend split $name
  set leaf [$block findInst $name]
  set out_net [[$leaf findITerm Y] getNet]
  set box [$leaf getBBox]
  set leaf_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set leaf_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink_box [[$iterm getInst] getBBox]
    set x [expr {([$sink_box xMin] + [$sink_box xMax]) / 2}]
    set y [expr {([$sink_box yMin] + [$sink_box yMax]) / 2}]
    lappend sinks [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm $x $y]
  }
  set sinks [lsort -real -index 0 $sinks]
  set far [lrange $sinks [expr {[llength $sinks] / 2}] end]
  if {[llength $far] == 0} {
    continue
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] "${name}_twin"]
  set twin_net [odb::dbNet_create $block "[$out_net getName]_twin"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [[$leaf findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $twin_net
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  puts [format "clock slew %.1f ps at %s: %s given a twin for %d of its %d sinks" $slew [get_full_name $pin] \
    $name [llength $far] [llength $sinks]]
}
if {[llength $split] > 0} {
  detailed_placement
}

# TILE INPUTS: PINS, BUDGETS AND PATHS
# Shared by the path delay limits, the budget pass and the measurement on the routed result.
set grow_sizes {
  BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8
  INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8
}
proc posm_next_size {ref_name} {
  global grow_sizes
  if {![regexp {^((BUF|INV)x[0-9]+f?)(_ASAP7_75t_[RLS]+)$} $ref_name -> size family suffix]} {
    return ""
  }
  set at [lsearch -exact $grow_sizes $size]
  if {$at < 0} {
    return ""
  }
  set next [lindex $grow_sizes [expr {$at + 1}]]
  if {$next eq "" || ![string match "${family}*" $next]} {
    return ""
  }
  return $next$suffix
}

# Stage delay of each cell on a path, as its output's arrival less its input's.
proc posm_stage_delays {path} {
  set delays {}
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set time [get_property $point arrival]
    if {$previous ne "" && [get_property $point_pin direction] eq "output"} {
      lappend delays [list [get_full_name [get_cells -of_objects $point_pin]] [expr {$time - $previous}]]
    }
    set previous $time
  }
  return $delays
}

# The latest path to a pin. The worst-slack path can be the other edge, whose setup arc at the tile
# differs: for capture_start of tile 7 it arrived 10 ps before the latest.
proc posm_latest_path {pin} {
  set latest ""
  foreach edge {-rise_to -fall_to} {
    set path [find_timing_paths -path_delay max $edge $pin -group_path_count 1]
    if {[llength $path] && ($latest eq "" || [get_property $path arrival] > [get_property $latest arrival])} {
      set latest $path
    }
  }
  if {$latest eq ""} {
    error "top_eco: no path ends at [get_full_name $pin]"
  }
  return $latest
}

proc posm_earliest_path {pin} {
  set path [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $path]} {
    error "top_eco: no hold path ends at [get_full_name $pin]"
  }
  return $path
}
# The judged tile inputs, one entry a group of TOP_TILE_INPUT_GROUPS: its patterns, its budget
# and its pins. The tile constraints give each group one budget, for each of its ports, and are
# read once; the pins are found again at each call.
proc posm_judged_inputs {} {
  if {![info exists ::posm_group_budgets]} {
    posm_read_tile_budgets $::env(TOP_TILE_SDC)
    set ::posm_group_budgets {}
    foreach patterns $::env(TOP_TILE_INPUT_GROUPS) {
      set budget ""
      foreach pin [posm_group_pins $patterns] {
        set port [get_property $pin name]
        set value [budget_of input core_clk $port]
        if {$value eq ""} {
          error "top_eco: the tile constraints give $port no input delay on core_clk"
        }
        if {$budget ne "" && $value != $budget} {
          error "top_eco: the tile constraints give the group $patterns budgets $budget and $value"
        }
        set budget $value
      }
      lappend ::posm_group_budgets $patterns $budget
    }
  }
  set groups {}
  foreach {patterns budget} $::posm_group_budgets {
    lappend groups [list $patterns $budget [posm_group_pins $patterns]]
  }
  return $groups
}

proc posm_group_pins {patterns} {
  set pins {}
  foreach pattern $patterns {
    lappend pins {*}[get_pins u_tile*/$pattern]
  }
  if {![llength $pins]} {
    error "top_eco: no tile pin matches $patterns"
  }
  return $pins
}

# How far after the mean clock arrival of the top's registers at SS (::core_mean) the latest path
# reaches a pin.
proc posm_lateness {pin} {
  return [expr {[get_property [posm_latest_path $pin] arrival] - $::core_mean}]
}

# TILE INPUT BUDGETS AS PATH DELAYS
# In the top's view a tile input ends on the tile's setup arc, which leaves the timebase and
# capture inputs over 100 ps of slack, while the tile was signed off with each input arriving at
# most its budget after the mean clock arrival (see TILE INPUT BUDGETS below). On the top of
# 60599e1, timed on OpenROAD's extraction, capture_start of tile 0 arrived 525 ps after the mean,
# against 500, behind 14 small buffers, and enlarging cells one at a time left it at 505.7 ps. So
# each judged input gets a path delay limit, for this session only, that the setup repair below
# meets with its 40 ps margin exactly when the input arrives TOP_TILE_BUDGET_MARGIN ps inside its
# budget. The limit's required time adds the tile's clock arrival, uncertainty, pessimism removal
# and setup arc to the limit, as the normal check adds them to the period, so these are read from
# the normal check of each edge, and the larger sum is taken.
if {$eco_mode eq "func"} {
  set ::core_mean [mean_clock_arrival core_clk slow]
  set period [get_property [get_clocks core_clk] period]
  set limited 0
  foreach group [posm_judged_inputs] {
    lassign $group patterns budget pins
    foreach pin $pins {
      set offset ""
      foreach edge {-rise_to -fall_to} {
        set path [find_timing_paths -path_delay max $edge $pin -group_path_count 1]
        if {![llength $path]} {
          continue
        }
        set edge_offset [expr {[get_property $path required] - $period}]
        if {$offset eq "" || $edge_offset > $offset} {
          set offset $edge_offset
        }
      }
      if {$offset eq ""} {
        error "top_eco: no path ends at [get_full_name $pin]"
      }
      set target [expr {$::core_mean + $budget - $::env(TOP_TILE_BUDGET_MARGIN)}]
      set_max_delay [expr {$target + 40 - $offset}] -to $pin
      incr limited
    }
  }
  puts "tile budget: $limited tile inputs limited as path delays"
}

# REPAIR
if {$eco_mode eq "func"} {
  repair_timing -setup -setup_margin 40 -skip_gate_cloning -skip_remap -verbose
}
# In shift mode, while this session timed the router's own extraction, sign-off read the scan
# paths between the APB bridge and the egress stages up to 13 ps worse at FF than this session did
# (-9.5 against +3.6 ps), so they are repaired to 20 ps, a margin kept with OpenROAD's extraction.
set hold_margin [expr {$eco_mode eq "func" ? 5 : 20}]
repair_timing -hold -hold_margin $hold_margin -verbose

# TILE INPUT BUDGETS
# The setup repair can leave a path delay limit above unmet, and the hold repair can make an input
# later again. The budgets are the tile constraints' input delays, read from TOP_TILE_SDC for the
# pin groups of TOP_TILE_INPUT_GROUPS, as the tile-budgets check reads them. Each judged input
# whose latest arrival lies less than TOP_TILE_BUDGET_MARGIN ps inside its budget is mended on its
# latest path, one cell at a time, and only while the input keeps the hold margin of the repair
# above. A hold buffer whose delay at the fast corner the input's hold slack can spare is taken
# out. Otherwise the slowest buffer or inverter on the path is made one size larger, and put back
# when that costs the input its hold margin or does not make the input earlier: a larger cell also
# loads the stage before it, and on one layout such a step made time_count[17] of tile 7 13 ps
# later. The flow's hold repairs can leave more hold buffers on an rx
# path than its hold needs: on one layout four of them, with 35 ps of hold slack still in hand in
# this session, brought rx_data[2] of tile 7 23 ps past its budget. The pass comes after the hold
# repair, which would otherwise pad the same paths again. The pass, with the hold repair after it,
# runs again on the routed result below.
proc posm_budget_pass {} {
  global eco_mode hold_margin
  set removed 0
  set grown 0
  if {$eco_mode eq "func"} {
    set ::core_mean [mean_clock_arrival core_clk slow]
    set margin $::env(TOP_TILE_BUDGET_MARGIN)
    foreach group [posm_judged_inputs] {
      lassign $group patterns budget pins
      set worst_before 0
      set worst_after 0
      foreach pin $pins {
        set pin_name [get_full_name $pin]
        set fixed {}
        for {set round 0} {$round < 20} {incr round} {
          set path [posm_latest_path $pin]
          set late [expr {[get_property $path arrival] - $::core_mean}]
          if {$round == 0 && $late > $worst_before} {
            set worst_before $late
          }
          if {$late <= $budget - $margin} {
            break
          }
          set early_path [posm_earliest_path $pin]
          set hold [get_property $early_path slack]
          set late_delays [posm_stage_delays $path]

          # A hold buffer with one load, on both paths, whose fast delay the hold slack can spare with
          # 2 ps to its margin, as the removal also changes the wire that remains
          set early_delays [dict create]
          foreach entry [posm_stage_delays $early_path] {
            dict set early_delays {*}$entry
          }
          set spare ""
          set spare_delay 0
          foreach entry $late_delays {
            lassign $entry name delay
            if {![string match hold* $name] || ![dict exists $early_delays $name]} {
              continue
            }
            set cell [get_cells $name]
            if {![string match BUF* [get_property $cell ref_name]]} {
              continue
            }
            set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter "direction==input"]
            if {[llength $loads] != 1} {
              continue
            }
            if {$hold - [dict get $early_delays $name] >= $hold_margin + 2 && $delay > $spare_delay} {
              set spare $name
              set spare_delay $delay
            }
          }
          if {$spare ne ""} {
            remove_buffers [get_cells $spare]
            incr removed
            puts [format "tile budget: %s %.1f ps after the mean, budget %s, hold slack %.1f: %s taken out" \
              $pin_name $late $budget $hold $spare]
            continue
          }

          # The slowest cell that can grow and has not cost the hold margin before
          set slowest ""
          set slowest_delay 0
          foreach entry $late_delays {
            lassign $entry name delay
            if {$name in $fixed || [posm_next_size [get_property [get_cells $name] ref_name]] eq ""} {
              continue
            }
            if {$delay > $slowest_delay} {
              set slowest $name
              set slowest_delay $delay
            }
          }
          if {$slowest eq ""} {
            puts [format "tile budget: %s %.1f ps after the mean, budget %s: no cell left to mend" \
              $pin_name $late $budget]
            break
          }
          set cell [get_cells $slowest]
          set from [get_property $cell ref_name]
          set to [posm_next_size $from]
          replace_cell $cell $to
          if {[get_property [posm_earliest_path $pin] slack] < $hold_margin} {
            replace_cell $cell $from
            lappend fixed $slowest
            puts [format "tile budget: %s %.1f ps after the mean, budget %s: %s stays %s for hold" \
              $pin_name $late $budget $slowest $from]
            continue
          }
          set now [posm_lateness $pin]
          if {$now >= $late} {
            replace_cell $cell $from
            lappend fixed $slowest
            puts [format "tile budget: %s %.1f ps after the mean, budget %s: %s stays %s, %s made it %.1f" \
              $pin_name $late $budget $slowest $from $to $now]
            continue
          }
          incr grown
          puts [format "tile budget: %s %.1f ps after the mean, budget %s: %s %s made %s" \
            $pin_name $late $budget $slowest $from $to]
        }
        set late [posm_lateness $pin]
        if {$late > $worst_after} {
          set worst_after $late
        }
      }
      puts [format "tile budget: %s latest %.1f ps before and %.1f ps after, budget %s" $patterns \
        $worst_before $worst_after $budget]
    }
  }
  puts "tile budget: $removed hold buffers taken out, $grown cells grown"
  # A grown cell with other loads can speed their paths too, so hold is repaired once more, where it
  # misses.
  if {$removed + $grown > 0} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
}
posm_budget_pass

# The placement, routing and extraction of the changes, which also run again below.
proc posm_route_pass {} {
  global places_before spef_stem
  detailed_placement
  check_placement -verbose

  # ROUTING OF THE CHANGED NETS
  set places_after [net_pin_places]
  set changed 0
  dict for {name pins} $places_after {
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq $pins} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  puts "nets to route again: $changed of [dict size $places_after]"
  # A count near every net means the pin places were lost, and the ECO would hand over wires other
  # than those it timed.
  if {$changed > [dict size $places_after] / 2} {
    error "top_eco: $changed nets to route again, over half of the design's"
  }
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
  posm_extract ${spef_stem}_after
  puts "after the ECO"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
posm_route_pass

# TILE INPUT BUDGETS ON THE ROUTED RESULT
# The pass above times a changed net on its old wire, and the router then lays it again. On one
# top the pass left capture_start of tile 0 at 479 ps, and the routed result, extracted, read
# 500.4 ps, as the tile-budgets check did. So the judged inputs are measured again on the routed
# and extracted result, and while one lies less than TOP_TILE_BUDGET_ROUTED_MARGIN ps inside its
# budget the pass and the routing run again, up to TOP_TILE_BUDGET_ROUNDS times. An input still
# over its budget after that is left to the tile-budgets check, which fails on it.
proc posm_budget_misses {margin} {
  set misses {}
  foreach group [posm_judged_inputs] {
    lassign $group patterns budget pins
    foreach pin $pins {
      set late [posm_lateness $pin]
      if {$late > $budget - $margin} {
        lappend misses [format "%s %.1f/%s" [get_full_name $pin] $late $budget]
      }
    }
  }
  return $misses
}
if {$eco_mode eq "func"} {
  for {set budget_round 1} {1} {incr budget_round} {
    set ::core_mean [mean_clock_arrival core_clk slow]
    set misses [posm_budget_misses $::env(TOP_TILE_BUDGET_ROUTED_MARGIN)]
    puts "tile budget, routed: [llength $misses] inputs less than $::env(TOP_TILE_BUDGET_ROUTED_MARGIN) ps inside their budgets after round $budget_round: [lrange $misses 0 9]"
    if {![llength $misses] || $budget_round > $::env(TOP_TILE_BUDGET_ROUNDS)} {
      break
    }
    remove_fillers
    set places_before [net_pin_places]
    global_route -start_incremental
    posm_budget_pass
    posm_route_pass
  }
}
write_db $::env(RESULTS_DIR)/5_route.odb
