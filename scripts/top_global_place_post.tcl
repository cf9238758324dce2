# AFTER GLOBAL PLACEMENT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# EGRESS STAGE MOVED TOWARDS ITS TILE
# The cross-connect registers each tile's egress word on its way to the output multiplexers at
# mid-height, so the word has two cycles for up to 480 um: one from the tile to the stage register
# and one from there through the multiplexer to the output register. The global placer put the
# stage registers beside the multiplexers, so that the tile's output paths carried nearly the whole
# distance and needed 683 to 740 ps of the tile's budget, by an amount that changed from run to run.
# Each stage register and the reset gate in front of it are moved a quarter of the way from where
# the placer put them towards the tile pin that they sample, and the single-fanout buffers between
# the pin and the gate are spread evenly along that way; legalization places them from there.
# Moved beside the tile, the registers' synchronous reset missed setup on its way from the reset
# synchronizer at mid-height, and hold repair put up to ten buffers on each short path from the
# tile. Moved halfway, the clock tree builder, timing the data paths, delayed the whole core tree
# by about 350 ps.
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [list $other [llength [$net getITerms]]]
    }
  }
  return ""
}

# The cells from a pin's driver back to the tile, each driving only the next, or "none"
proc path_to_tile {iterm tile depth} {
  set found [driver_of $iterm]
  if {$found eq "" || $depth > 20} {
    return none
  }
  lassign $found source pins
  set source_inst [$source getInst]
  if {$source_inst eq $tile} {
    return {}
  }
  if {$pins != 2 || [[$source_inst getMaster] isBlock]} {
    return none
  }
  foreach input [$source_inst getITerms] {
    if {[$input isInputSignal]} {
      set rest [path_to_tile $input $tile [expr {$depth + 1}]]
      if {$rest ne "none"} {
        return [concat [list $source_inst] $rest]
      }
    }
  }
  return none
}

set moved 0
for {set k 0} {$k < 8} {incr k} {
  set tile [$block findInst u_tile$k]
  if {$tile eq "NULL"} {
    utl::error FLW 963 "No instance u_tile$k."
  }
  lassign [$tile getLocation] tile_x tile_y
  set tile_east [[$tile getBBox] xMax]
  set x ""
  foreach row [$block getRows] {
    set row_x [[$row getBBox] xMin]
    if {$row_x > $tile_east && ($x eq "" || $row_x < $x)} {
      set x $row_x
    }
  }
  if {$x eq ""} {
    utl::error FLW 968 "No row east of u_tile$k."
  }
  set registers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    if {![regexp {^u_xconnect\.g_stage\[([0-9]+)\]\.(data_q\[([0-9]+)\]|valid_q)} $plain \
            -> stage field bit] || $stage != $k} {
      continue
    }
    set pin [expr {$field eq "valid_q" ? "tx_valid" : "tx_data\[$bit\]"}]
    set mterm [[$tile getMaster] findMTerm $pin]
    if {$mterm eq "NULL"} {
      utl::error FLW 964 "The tile has no pin $pin for $name."
    }
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set y [expr {$tile_y + ([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # The register and the single-fanout cells in front of its data input, back to the tile
    set path [path_to_tile [$inst findITerm D] $tile 0]
    if {$path eq "none"} {
      utl::error FLW 965 "$name is not reached from u_tile$k/$pin through single-fanout cells."
    }
    set cells [concat [list $inst] $path]
    # The buffers were collected from the register back to the tile, so the last is the first
    # after the pin.
    lassign [$inst getLocation] reg_x reg_y
    set mid_x $reg_x
    set mid_y [expr {round($reg_y + ($y - $reg_y) / 4.0)}]
    set buffers [lreverse [lrange $cells 2 end]]
    set steps [expr {[llength $buffers] + 1}]
    set step 0
    foreach cell $buffers {
      incr step
      set cell_x [expr {round($x + ($mid_x - $x) * $step / double($steps))}]
      set cell_y [expr {round($y + ($mid_y - $y) * $step / double($steps))}]
      $cell setLocation $cell_x [expr {$cell_y - [[$cell getMaster] getHeight] / 2}]
      $cell setPlacementStatus PLACED
      incr moved
    }
    foreach cell [lrange $cells 0 1] {
      $cell setLocation $mid_x [expr {$mid_y - [[$cell getMaster] getHeight] / 2}]
      $cell setPlacementStatus PLACED
      incr moved
    }
    incr registers
  }
  if {$registers != 97} {
    utl::error FLW 966 "u_tile$k has $registers egress stage registers, not 97."
  }
}
utl::info FLW 967 "Egress stages moved towards their tiles: $moved cells."

# SCAN CHAINS
# The top's chains are stitched by location like the tile's, after the move above.
source [file join [file dirname [info script]] scan_stitch.tcl]

# WEST ROWS OPENED AGAIN
# for the buffers that the repairs put there
set block [ord::get_db_block]
set west_edge [expr {round($::env(TOP_TILE_X0) * $dbu)}]
set removed 0
foreach keepout [$block getBlockages] {
  set box [$keepout getBBox]
  if {[$box xMax] == $west_edge && [$box xMin] == [[$block getDieArea] xMin]} {
    odb::dbBlockage_destroy $keepout
    incr removed
  }
}
if {$removed != 1} {
  utl::error FLW 961 "Expected one west keep-out to remove, found $removed."
}
set west_cells 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && [[$inst getBBox] xMax] <= $west_edge
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr west_cells
  }
}
utl::info FLW 962 "West keep-out removed; $west_cells cells other than taps lie west of the tiles."
