# LATE SINKS OF THE CORE CLOCK
# The tree builder leaves a few of the top's registers far behind the mean arrival, where a leaf
# sits at the end of a long trunk (one time stage register at the south edge came 71 ps after the
# mean, against sign-off's port-register limit of 5% of the period). Each register of the top more
# than late_limit_ps after the mean, in functional mode, is moved to the leaf net of the same group
# root, within reach_um, whose registers lie nearest the mean, if they lie within near_limit_ps of
# it; failing that, to the net ahead of its leaf buffer, where that is nearer the mean. Sourced
# after the tree is built and before timing repair.
proc posm_move_late_sinks {clock late_limit_ps near_limit_ps reach_um max_fanout} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -placement

  # Arrival of every register of the top on this clock, and the leaf nets that feed them.
  set arrival [dict create]
  set leaf_sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    dict set arrival $iterm $time
    set net [$iterm getNet]
    if {[string match "clknet_leaf_*" [$net getName]]} {
      dict lappend leaf_sinks $net $time
    }
  }
  set times [dict values $arrival]
  if {![llength $times]} {
    error "posm_move_late_sinks: no register of the top is clocked by $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

  # Leaf nets whose registers lie near the mean, with room for one more sink.
  set good {}
  dict for {net sink_times} $leaf_sinks {
    set leaf_mean [expr {[tcl::mathop::+ {*}$sink_times] / [llength $sink_times]}]
    if {abs($leaf_mean - $mean) <= $near_limit_ps && [llength [$net getITerms]] <= $max_fanout} {
      set driver [[$net getFirstOutput] getInst]
      lappend good [list $net [lindex [$driver getLocation] 0] [lindex [$driver getLocation] 1] $leaf_mean]
    }
  }

  set moved 0
  set left 0
  dict for {iterm time} $arrival {
    if {$time - $mean <= $late_limit_ps} {
      continue
    }
    set net [$iterm getNet]
    # Leaf nets are named clknet_leaf_N_ROOT: the new leaf must hang from the same group root.
    regsub {^clknet_leaf_[0-9]+_} [$net getName] "" root
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_offset $near_limit_ps
    set best_distance 0
    foreach candidate $good {
      lassign $candidate other ox oy leaf_mean
      regsub {^clknet_leaf_[0-9]+_} [$other getName] "" other_root
      if {$other_root ne $root || $other eq $net} {
        continue
      }
      set distance [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$distance <= $reach_um * $dbu && abs($leaf_mean - $mean) < $best_offset} {
        set best $other
        set best_offset [expr {abs($leaf_mean - $mean)}]
        set best_distance $distance
      }
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$best eq ""} {
      # No leaf of the same root near the mean: take the net ahead of the leaf buffer, which the
      # sink then reaches one buffer earlier.
      set leaf_driver [[$net getFirstOutput] getInst]
      set leaf_input ""
      foreach other [$leaf_driver getITerms] {
        if {[$other isInputSignal]} {
          set leaf_input $other
        }
      }
      if {$leaf_input ne ""} {
        set parent [$leaf_input getNet]
        set input_pin [sta::find_pin "[$leaf_driver getName]/[[$leaf_input getMTerm] getName]"]
        set parent_time [get_property $input_pin arrival_max_rise]
        if {[string is double -strict $parent_time] && abs($parent_time - $mean) < $time - $mean - 10.0} {
          $iterm disconnect
          $iterm connect $parent
          puts [format "late sink %s at %.1f ps after the mean: moved ahead of %s to %s, at %.1f ps" $name \
            [expr {$time - $mean}] [$leaf_driver getName] [$parent getName] [expr {$parent_time - $mean}]]
          incr moved
          continue
        }
      }
    }
    if {$best eq ""} {
      puts [format "late sink %s at %.1f ps after the mean: no leaf within %s um" $name [expr {$time - $mean}] $reach_um]
      incr left
      continue
    }
    $iterm disconnect
    $iterm connect $best
    puts [format "late sink %s at %.1f ps after the mean: moved from %s to %s (%.1f um)" $name \
      [expr {$time - $mean}] [$net getName] [$best getName] [expr {double($best_distance) / $dbu}]]
    incr moved
  }
  # Leaf buffers left without a sink go, with their nets.
  set removed 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*" [$net getName]] || [llength [$net getITerms]] != 1} {
      continue
    }
    set driver [[$net getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  puts "late sinks of $clock: $removed leaf buffers left without a sink removed"
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -placement
  puts [format "late sinks of %s: mean %.1f ps, %d moved, %d left" $clock $mean $moved $left]
}
