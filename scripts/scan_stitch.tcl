source [file join [file dirname [info script]] scan_groups.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
# The tile has chains 0 to 7. A top sets SCAN_CHAINS and SCAN_FIRST_PORT for its own chains on
# scan_in and scan_out from that port on.
set chains [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : 8}]
set first_port [expr {[info exists ::env(SCAN_FIRST_PORT)] ? $::env(SCAN_FIRST_PORT) : 0}]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
# A group's segment must not end on the first stage of a synchronizer, nor a chain on a register
# of the APB root.
set sync_patterns {*sync* *meta*}

# SCANNED FLOPS BY GROUP
set members {{} {} {} {}}
dict for {name group} [scan_groups $block] {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lset members $group [linsert [lindex $members $group] end [list $inst $x $y]]
}

# BALANCE GROUPS
# All four roots carry the same clock outside shift, so a flop that hangs straight on its group's
# core root can move to another group's root. Where the groups differ by more than 5%, flops are
# moved from the largest to the smallest group, taken evenly across the tile from west to east,
# until they are within 2%.
proc root_of {block group net} {
  set port_net [[$block findBTerm "shift_clk\[$group\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] == $port_net} {
          return 1
        }
      }
    }
  }
  return 0
}

proc group_counts {members} {
  set counts {}
  foreach group_members $members {
    lappend counts [llength $group_members]
  }
  return $counts
}

set moved 0
set counts [group_counts $members]
set largest [tcl::mathfunc::max {*}$counts]
set initial_spread [expr {double($largest - [tcl::mathfunc::min {*}$counts]) / $largest}]
set balance_limit [expr {$initial_spread > 0.05 ? 0.02 : 0.05}]
while 1 {
  set counts [group_counts $members]
  set largest [tcl::mathfunc::max {*}$counts]
  set smallest [tcl::mathfunc::min {*}$counts]
  if {$largest - $smallest <= $balance_limit * $largest} {
    break
  }
  set from [lsearch $counts $largest]
  set to [lsearch $counts $smallest]
  # The root of each group that carries most of its ungated flops is its core root.
  set roots {}
  foreach group [list $from $to] {
    set root_count [dict create]
    foreach flop [lindex $members $group] {
      set net [[[lindex $flop 0] findITerm CLK] getNet]
      if {[root_of $block $group $net]} {
        dict incr root_count $net
      }
    }
    lappend roots [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_count] 0]
  }
  lassign $roots source_root target_root
  if {$source_root == "" || $target_root == ""} {
    break
  }
  set movable {}
  set staying {}
  foreach flop [lsort -integer -index 1 [lindex $members $from]] {
    if {[[[lindex $flop 0] findITerm CLK] getNet] == $source_root} {
      lappend movable $flop
    } else {
      lappend staying $flop
    }
  }
  set wanted [expr {($largest - $smallest) / 2}]
  if {$wanted == 0 || [llength $movable] == 0} {
    break
  }
  set step [expr {max(1.0, double([llength $movable]) / $wanted)}]
  set chosen [dict create]
  for {set index 0} {$index < $wanted && int($index * $step) < [llength $movable]} {incr index} {
    dict set chosen [expr {int($index * $step)}] 1
  }
  set index 0
  foreach flop $movable {
    if {[dict exists $chosen $index]} {
      set clock_pin [[lindex $flop 0] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $target_root
      lset members $to [linsert [lindex $members $to] end $flop]
      incr moved
    } else {
      lappend staying $flop
    }
    incr index
  }
  lset members $from $staying
}

set counts [group_counts $members]
set largest [tcl::mathfunc::max {*}$counts]
set smallest [tcl::mathfunc::min {*}$counts]
set spread [expr {100.0 * ($largest - $smallest) / $largest}]
utl::info FLW 920 "Scan flops by group: $counts (spread [format %.1f $spread]%), $moved moved between groups."
if {$spread > 5.0} {
  utl::error FLW 921 "Stagger groups differ by more than 5% in flops."
}

# ORDER BY LOCATION
# Every group is cut into the same vertical strips by flop count, one for each chain, so chain c keeps
# to strip c.
# Groups 0 and 2 run north, groups 1 and 3 south, so each chain starts and ends at the south edge
# where its ports are.
proc snake_order {flops north band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $inst $row $along]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  if {!$north} {
    set keyed [lreverse $keyed]
  }
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

set segments [dict create]
for {set group 0} {$group < 4} {incr group} {
  set sorted [lsort -integer -index 1 [lindex $members $group]]
  set total [llength $sorted]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set north [expr {$group % 2 == 0}]
    dict set segments $chain $group [snake_order [lrange $sorted $first $last] $north $band]
  }
}

# LAST FLOP OF EACH CHAIN
proc sync_like {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm QN] getNet]
  if {$net == "NULL"} {
    return 0
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set load [lindex $loads 0]
  set master [[$load getInst] getMaster]
  if {[regexp {^(INV|BUF)} [$master getName]]} {
    set out [[$load getInst] findITerm Y]
    if {$out == "NULL" || [$out getNet] == "NULL"} {
      return 0
    }
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
  }
  return [expr {[[$load getMTerm] getName] == "D"}]
}

# The functional modes time scan_out on the core clock, so a chain that ended on a register of the
# APB root would leave a crossing at the port.
proc on_apb_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 16 && $net != "NULL"} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return 0
    }
    set source [$driver getInst]
    if {[string match *u_apb_mux* [$source getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# The last flop of every group's segment drives a lockup latch or the port, so none of them may
# be the first stage of a synchronizer; a tile built with only the chain's end kept clear had the
# monitor's synchronizer ending the segment of group 1 on chain 5.
for {set chain 0} {$chain < $chains} {incr chain} {
  for {set group 0} {$group < 4} {incr group} {
    set tail [dict get $segments $chain $group]
    set position [expr {[llength $tail] - 1}]
    while {$position > 0 && ([sync_like [lindex $tail $position] $sync_patterns]
                             || ($group == 3 && [on_apb_root [lindex $tail $position]]))} {
      incr position -1
    }
    if {$position < [llength $tail] - 1} {
      set last_flop [lindex $tail end]
      set tail [lreplace $tail end end [lindex $tail $position]]
      set tail [lreplace $tail $position $position $last_flop]
      dict set segments $chain $group $tail
    }
  }
}

# STITCH
# SDFH has only QN, so every flop inverts the chain. A DLLx1 lockup latch, open while the clock of
# the group before it is low, joins each pair of groups.
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set map_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_scan_map.tsv
set map [open $map_file w]
puts $map "chain\tposition\tgroup\tinstance\tcell\tinverts\tinverted_at_output"

for {set chain 0} {$chain < $chains} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set previous [$scan_in getNet]
  if {$previous == "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $previous
  }
  set position 0
  set parity 0
  for {set group 0} {$group < 4} {incr group} {
    set segment [dict get $segments $chain $group]
    foreach inst $segment {
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      set parity [expr {1 - $parity}]
      puts $map "$port\t$position\t$group\t[$inst getName]\t[[$inst getMaster] getName]\t1\t$parity"
      incr position
    }
    if {$group == 3} {
      break
    }
    set last [lindex $segment end]
    set name "scan_lockup_chain${port}_group${group}"
    set latch [odb::dbInst_create $block $latch_master $name]
    set latch_output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$latch findITerm Q] connect $latch_output
    $latch setLocation {*}[$last getLocation]
    $latch setPlacementStatus PLACED
    puts $map "$port\t$position\t$group\t$name\t[$latch_master getName]\t0\t$parity"
    incr position
    set previous $latch_output
  }

  # PORT BUFFER
  # The flow buffers its ports before the chains exist, so each chain end gets its own buffer,
  # placed on the last flop until legalization.
  set last [lindex $segment end]
  set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_chain${port}"]
  set buffered [odb::dbNet_create $block "scan_out_buffer_chain${port}_y"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED

  # The RTL ties scan_out low; the tie cell goes once the port is taken off it.
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $buffered
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
    set sinks 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  utl::info FLW 922 "Chain $port: $position elements."
}
close $map
utl::info FLW 923 "Scan map written to $map_file."
