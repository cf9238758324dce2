# BROADCAST NETS TO THE TILES
# A net that feeds the same pin of several tiles gets a buffer for each tile, in the strip at the
# mouth of the channel under that tile. Left alone, the resizer drew one trunk over the tile column,
# where no buffer can stand, and the far tiles saw slews of several ns.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set strip_step [expr {3 * [$block getDbUnitsPerMicron]}]
set clock_pins {^(core_clk|apb_clk|shift_clk\[[0-9]+\])$}

set feeds 0
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set tile_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]
        && ![regexp $clock_pins [[$iterm getMTerm] getName]]} {
      lappend tile_pins $iterm
    }
  }
  if {[llength $tile_pins] < 2} {
    continue
  }
  incr nets
  foreach iterm $tile_pins {
    set tile [$iterm getInst]
    set box [$tile getBBox]
    set name "tile_feed_[$tile getName]_$feeds"
    set feed [odb::dbInst_create $block $buffer_master $name]
    set feed_net [odb::dbNet_create $block "${name}_net"]
    [$feed findITerm A] connect $net
    $iterm disconnect
    $iterm connect $feed_net
    [$feed findITerm Y] connect $feed_net
    $feed setLocation [expr {[$box xMax] + $strip_step}] [$box yMin]
    $feed setPlacementStatus PLACED
    incr feeds
  }
}
if {$nets == 0} {
  utl::error FLW 930 "No net feeds more than one tile."
}
utl::info FLW 931 "Tile feed buffers: $feeds on $nets broadcast nets."
