set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# PROCESS MONITOR KEEP-OUT
# The 12 um square is rounded up to whole sites and rows at the north-east corner of the core.
set keepout_um 12.0
set keepout_width [expr {int(ceil($keepout_um * $dbu / $site_width)) * $site_width}]
set keepout_height [expr {int(ceil($keepout_um * $dbu / $row_height)) * $row_height}]
set keepout_llx [expr {[$core xMax] - $keepout_width}]
set keepout_lly [expr {[$core yMax] - $keepout_height}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 1} {
  utl::error FLW 901 "Expected one process monitor block, found [llength $macros]."
}
set procmon [lindex $macros 0]
# place_macro puts the block's pins on the routing tracks, so the block may land a fraction of a
# track pitch from the keep-out's corner.
place_macro -macro_name [$procmon getName] -orientation R0 \
  -location [list [expr {$keepout_llx / double($dbu)}] [expr {$keepout_lly / double($dbu)}]]
odb::dbBlockage_create $block $keepout_llx $keepout_lly [$core xMax] [$core yMax]
lassign [$procmon getLocation] procmon_x procmon_y
utl::info FLW 902 "Keep-out [expr {$keepout_width / double($dbu)}] x [expr {$keepout_height / double($dbu)}] um at ([expr {$keepout_llx / double($dbu)}], [expr {$keepout_lly / double($dbu)}]), [$procmon getName] at ([expr {$procmon_x / double($dbu)}], [expr {$procmon_y / double($dbu)}])."

# PIN ORDER
# Lane 0 is the north end of each bus, with the valid bit ahead of it.
proc lane_order {valid_port data_pattern} {
  set names {}
  foreach port [get_ports $data_pattern] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]} $name -> index
    lappend names [list $index $name]
  }
  set ordered [list $valid_port]
  foreach entry [lsort -integer -index 0 $names] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set keepout_south [expr {$keepout_lly / double($dbu) - 1.0}]
set middle [expr {$die_width / 2.0}]

# INGRESS AND EGRESS
# Each bus is spread evenly over its edge, lane 0 at the north end: rx over the whole west edge,
# tx over the east edge south of the keep-out.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
proc spread_pins {names x first_y last_y tracks dbu} {
  set count [llength $names]
  set step [expr {($last_y - $first_y) / ($count - 1)}]
  set index 0
  foreach name $names {
    set wanted [expr {round(($last_y - $index * $step) * $dbu)}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $wanted) < abs($nearest - $wanted)} {
        set nearest $track
      }
    }
    place_pin -pin_name $name -layer M4 -location [list $x [expr {$nearest / double($dbu)}]] \
      -pin_size {0.084 0.024}
    incr index
  }
}
set core_south [expr {[$core yMin] / double($dbu) + 1.0}]
set core_north [expr {[$core yMax] / double($dbu) - 1.0}]
set die_east [expr {[$die xMax] / double($dbu)}]
spread_pins [lane_order rx_valid {rx_data[*]}] 0.042 $core_south $core_north $m4_tracks $dbu
spread_pins [lane_order tx_valid {tx_data[*]}] [expr {$die_east - 0.042}] $core_south $keepout_south \
  $m4_tracks $dbu

# CORE CLOCK AND RESET
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set_io_pin_constraint -region bottom:[expr {$middle - 3}]-[expr {$middle + 3}] \
  -pin_names [port_names {core_clk core_rst_n}]

# APB, TIMEBASE AND TEST
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names {apb_* time_* test_mode scan_* capture_start shift_clk[*]}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.2
