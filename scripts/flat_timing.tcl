set mode $::env(FLAT_MODE)
source [file join [file dirname [info script]] flat_design.tcl]
if {$level ne "top"} {
  error "flat timing needs FLAT_LEVEL top"
}

# CONSTRAINTS
# Port budgets count from the mean clock arrival at the registers. Here the tile registers count
# too, so the reference pins are not those of the timing with tile views.
set clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
write_sdc -digits 6 $::env(FLAT_OUT).sdc

set report [open $::env(FLAT_OUT).rpt w]
puts $report "flat timing mode $mode corner $corner, times in ps"

# PARASITIC ANNOTATION
# Outputs that drive nothing have no net in the SPEF and are left out of the count.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set floating 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr floating
  } else {
    lappend missing $name
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count in report_parasitic_annotation"
}
puts $report "figure unannotated_drivers $unannotated"
puts $report "figure unannotated_loaded_drivers [llength $missing]"
puts $report "figure floating_drivers $floating"
foreach name [lrange $missing 0 19] {
  puts $report "unannotated $name"
}

# PORT REFERENCES
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "figure mean_arrival_%s %.2f" $name [mean_clock_arrival $name]]
}
set written [read [set sdc [open $::env(FLAT_OUT).sdc]]]
close $sdc
set references {}
foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]*)\}\]} $written] {
  dict set references $pin 1
}
foreach pin [dict keys $references] {
  puts $report "reference_pin $pin"
}

# WORST SLACK
puts $report [format "figure setup_wns %.2f" [worst_slack -max]]
puts $report [format "figure setup_tns %.2f" [total_negative_slack -max]]
puts $report [format "figure hold_wns %.2f" [worst_slack -min]]
puts $report [format "figure hold_tns %.2f" [total_negative_slack -min]]

# PATHS BY WHERE THEY START AND END
# Every endpoint is taken with its worst path. A port path counts from the reference pins above, a
# crossing path joins registers of the top and a tile or of two tiles.
proc unit {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  if {[regexp {^(u_tile\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

set classes {inside_tile crossing top port}
foreach {side check} {max setup min hold} {
  foreach class $classes {
    set worst($class) {}
    set failing($class) 0
    set count($class) 0
  }
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    set first [unit $from]
    set last [unit $to]
    if {$first eq "port" || $last eq "port"} {
      set class port
    } elseif {$first ne $last} {
      set class crossing
    } elseif {$first eq "top"} {
      set class top
    } else {
      set class inside_tile
    }
    set slack [get_property $end slack]
    incr count($class)
    if {$slack < 0} {
      incr failing($class)
    }
    lappend worst($class) [list $slack [get_full_name $from] [get_full_name $to]]
  }
  foreach class $classes {
    set ranked [lsort -real -index 0 $worst($class)]
    set worst($class) [lrange $ranked 0 9]
    set figure [expr {$count($class) ? [format %.2f [lindex $ranked 0 0]] : "none"}]
    puts $report "figure ${check}_${class} $figure endpoints $count($class) failing $failing($class)"
  }
  foreach class $classes {
    puts $report "\n[string toupper "$check $class"]"
    foreach entry $worst($class) {
      puts $report [format "%10.2f  %s -> %s" {*}$entry]
    }
    if {[llength $worst($class)]} {
      lassign [lindex $worst($class) 0] slack from to
      with_output_to_variable path {
        report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
          -fields {cap slew fanout} -digits 2
      }
      puts $report $path
    }
  }
}

# CONSTRAINT CHECKS
with_output_to_variable checks { check_setup -verbose }
puts $report "\nCHECK_SETUP\n$checks"
close $report
