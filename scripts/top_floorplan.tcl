set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# TILE COLUMN
# Tile 0 at the north, all in R0, one pitch apart
set tile_x $::env(TOP_TILE_X0)
set tile_pitch $::env(TOP_TILE_PITCH)
for {set k 0} {$k < 8} {incr k} {
  set inst [$block findInst u_tile$k]
  if {$inst eq "NULL"} {
    error "top_floorplan: no instance u_tile$k in the netlist"
  }
  set tile_y [expr {$::env(TOP_TILE_Y0) + (7 - $k) * $tile_pitch}]
  place_macro -macro_name u_tile$k -location [list $tile_x $tile_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Center of a tile pin's first shape, relative to the tile's origin
proc tile_pin_center {master name} {
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    error "top_floorplan: the tile has no pin $name"
  }
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  return [list $x $y]
}

set tile_master [[$block findInst u_tile0] getMaster]
set placed {}

# INGRESS PINS
# Each rx pin sits on the west edge on the M4 track nearest the tile pin it feeds.
for {set k 0} {$k < 8} {incr k} {
  set tile_y [expr {$::env(TOP_TILE_Y0) + (7 - $k) * $tile_pitch}]
  foreach port [get_ports "rx${k}_data* rx${k}_valid"] {
    set name [get_property $port name]
    set tile_pin [regsub "^rx${k}_" $name rx_]
    set y [expr {$tile_y + [lindex [tile_pin_center $tile_master $tile_pin] 1]}]
    set y [expr {round(($y - 0.012) / 0.048) * 0.048 + 0.012}]
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
    lappend placed $name
  }
}

# EGRESS AND CLOCK PINS
# Four M4 tracks apart, port 0 to 7 from north to south, centred on the die. core_clk sits between
# ports 3 and 4, at mid-height, so that the tree reaches both ends of the column equally soon.
set egress {}
for {set p 0} {$p < 8} {incr p} {
  if {$p == 4} {
    lappend egress core_clk
  }
  for {set i 0} {$i < 96} {incr i} {
    lappend egress "tx${p}_data\[$i\]"
  }
  lappend egress "tx${p}_valid"
}
set step 0.192
set y [expr {round(($die_height + [llength $egress] * $step) / 2.0 / 0.048) * 0.048 + 0.012}]
foreach name $egress {
  place_pin -pin_name $name -layer M4 -location [list $die_width $y] -pin_size {0.192 0.024} \
      -force_to_die_boundary
  lappend placed $name
  set y [expr {$y - $step}]
}

# SOUTH PINS
# Scan and test pins under the tile column, clocks, resets and APB under the strip
proc place_south {names x0 x1} {
  set count [llength $names]
  set step [expr {floor(($x1 - $x0) / $count / 0.048) * 0.048}]
  if {$step < 0.096} {
    error "top_floorplan: [llength $names] pins do not fit between $x0 and $x1 um"
  }
  set x [expr {round($x0 / 0.048) * 0.048 + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    set x [expr {$x + $step}]
  }
  return $names
}

set test_pins [list test_mode scan_en]
for {set g 0} {$g < 4} {incr g} {
  lappend test_pins "shift_clk\[$g\]"
}
for {set c 0} {$c < 68} {incr c} {
  lappend test_pins "scan_in\[$c\]" "scan_out\[$c\]"
}
set tile_east [expr {$tile_x + [$tile_master getWidth] / double($dbu)}]
lappend placed {*}[place_south $test_pins [expr {$tile_x + 2.0}] [expr {$tile_east - 2.0}]]

set strip_pins [list core_rst_n apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
foreach bus {apb_paddr apb_pwdata apb_prdata} {
  foreach port [get_ports "$bus*"] {
    lappend strip_pins [get_property $port name]
  }
}
lappend placed {*}[place_south $strip_pins [expr {$tile_east + 2.0}] [expr {$die_width - 2.0}]]

# Every port must have been placed above
set left {}
foreach port [get_ports *] {
  set name [get_property $port name]
  if {[lsearch -exact $placed $name] < 0} {
    lappend left $name
  }
}
if {[llength $left] > 0} {
  error "top_floorplan: ports with no place: [lrange $left 0 9]"
}
puts "top_floorplan: 8 tiles and [llength $placed] pins placed, die $die_width x $die_height um"
