source $::env(SCRIPTS_DIR)/load.tcl

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the clock port's driving cell into every arc, and the flow's copy of
# the constraints names the slow library for it, so those lines are left out.
set source [open $::env(RESULTS_DIR)/6_final.sdc]
set sink [open $::env(RESULTS_DIR)/6_abstract.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $sink $line
  }
}
close $source
close $sink

# ONE CORNER A SESSION
# With both corners loaded, the fast view would get the slow clock-to-output times.
load_design 6_final.odb 6_abstract.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef_file

# OBSTRUCTIONS ON METAL ONLY
# The abstract also blocks the implant layers of the three threshold voltages. The top needs only
# the obstructions on M1 to M6, so the others are dropped.
set source [open $lef_file]
set lines [split [read $source] "\n"]
close $source
set sink [open $lef_file w]
set in_obstruction 0
set keep 1
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] == "OBS"} {
    set in_obstruction 1
  } elseif {$in_obstruction && [lindex $words 0] == "END"} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [lindex $words 0] == "LAYER"} {
    set keep [regexp {^M[1-6]$} [lindex $words 1]]
  }
  if {$keep} {
    puts $sink $line
  }
}
close $sink

# SUPPLY PINS IN PIECES
# The top's drop analysis draws a block's current at the middle of each of its pin shapes. A second
# abstract for that analysis therefore gives each M6 supply strap as pieces, one around each
# crossing M5 strap of the same net, where the tile's current enters it. The pieces abut, so the
# metal is the same. The flow keeps the whole straps, because the grid builder would put a via
# array on each piece under a top strap that crosses the join. It is written beside the results,
# because the GDS merge reads every LEF in their folder.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] == "M5"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set m5_centres($net) [lsort -real -unique $centres]
  if {[llength $m5_centres($net)] < 2} {
    utl::error FLW 940 "Too few M5 straps of $net to cut its M6 pins."
  }
}

set source [open $lef_file]
set lines [split [read $source] "\n"]
close $source
set sink [open $::env(OBJECTS_DIR)/$::env(DESIGN_NAME)_pieces.lef w]
set pin ""
set layer ""
set pieces 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] == "PIN"} {
    set pin [lindex $words 1]
  } elseif {[lindex $words 0] == "END" && [lindex $words 1] == $pin} {
    set pin ""
  } elseif {[lindex $words 0] == "LAYER"} {
    set layer [lindex $words 1]
  }
  if {[info exists m5_centres($pin)] && $layer == "M6" && [lindex $words 0] == "RECT"} {
    lassign [lrange $words 1 4] x0 y0 x1 y1
    set cuts {}
    set previous {}
    foreach centre $m5_centres($pin) {
      if {$previous != ""} {
        set cut [expr {($previous + $centre) / 2.0}]
        if {$cut > $x0 && $cut < $x1} {
          lappend cuts [expr {round($cut * $dbu) / double($dbu)}]
        }
      }
      set previous $centre
    }
    set left $x0
    foreach right [concat $cuts [list $x1]] {
      puts $sink [format "        RECT  %.3f %s %.3f %s ;" $left $y0 $right $y1]
      set left $right
      incr pieces
    }
  } else {
    puts $sink $line
  }
}
close $sink
utl::info FLW 941 "Supply pins written as $pieces pieces on M6."
