set block [ord::get_db_block]

# CLOCK ROOT
# The pulse gate and the group root muxes are fixed beside the core_clk pin. Left to the placer they
# sat 250 ps down the clock from the pin, and the whole tree grew to match. They are placed after
# the rows are cut round the tiles, because a row that holds a cell is not cut.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clock_ctrl\.(u_pulse_gate|g_root)} [$inst getName]]
      && ![string match TIE* [[$inst getMaster] getName]]} {
    lappend clock_cells $inst
  }
}
if {[llength $clock_cells] != 17} {
  utl::error FLW 950 "Expected the pulse gate and 16 root mux cells, found [llength $clock_cells]."
}
set clock_cells [lsort -command {apply {{a b} {
  expr {[string match *u_icg [$a getName]] ? -1 : [string match *u_icg [$b getName]] ? 1 : 0}}}} $clock_cells]

# Rows of the strip nearest the pin, from the pin's row outwards
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [$pin_box xMin]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] >= $pin_x - 2000 && abs(([$box yMin] + [$box yMax]) / 2 - $pin_y) < 20000} {
    lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
  }
}
set rows [lsort -integer -index 0 $rows]

# Cells go west from a few sites inside the row's east end, past the taps already placed
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach entry $rows {
  if {[llength $clock_cells] == 0} {
    break
  }
  set row [lindex $entry 1]
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set ibox [$inst getBBox]
      if {[$ibox yMin] < [$box yMax] && [$ibox yMax] > [$box yMin] && [$ibox xMax] > [$box xMin] - 5000} {
        lappend taken [list [$ibox xMin] [$ibox xMax]]
      }
    }
  }
  set x [expr {[$box xMax] - 10 * $site_width}]
  set limit [expr {[$box xMax] - 60 * $site_width}]
  while {[llength $clock_cells] > 0} {
    set inst [lindex $clock_cells 0]
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $width}]
    if {$left < $limit} {
      break
    }
    set clash {}
    foreach span $taken {
      if {[lindex $span 0] < $x && [lindex $span 1] > $left} {
        set clash $span
      }
    }
    if {$clash ne ""} {
      set x [expr {[$box xMin] + (([lindex $clash 0] - [$box xMin]) / $site_width) * $site_width}]
      continue
    }
    set left [expr {[$box xMin] + (($left - [$box xMin]) / $site_width) * $site_width}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    lappend taken [list $left [expr {$left + $width}]]
    set x [expr {$left - $site_width}]
    set clock_cells [lrange $clock_cells 1 end]
  }
}
if {[llength $clock_cells] > 0} {
  utl::error FLW 951 "No room beside core_clk for [llength $clock_cells] clock root cells."
}
utl::info FLW 952 "Clock root cells fixed beside core_clk."
