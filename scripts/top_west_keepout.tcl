# WEST ROWS KEPT FOR THE RX HOLD BUFFERS
# The rows between the die's west edge and the tile column are there for the hold buffers of the
# rx inputs, which the repairs after global placement put in. Left open to the global placer, they
# took registers of the time and capture stages and scan lockup latches, up to 1 mm from the
# strip. The clock tree then ran a branch round the tiles to reach them: on one netlist a group
# root's tree went 16 to 18 levels deep, and balancing padded every other branch to match, which
# put the core tree's latency at 681 to 1,058 ps instead of about 400 to 710. A hard placement
# blockage keeps the global placer out of these rows; the hook after global placement removes it
# again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set west_edge [expr {round($::env(TOP_TILE_X0) * $dbu)}]
set keepout [odb::dbBlockage_create $block [$die xMin] [$die yMin] $west_edge [$die yMax]]
utl::info FLW 960 "West rows kept out of global placement: [expr {$west_edge / double($dbu)}] um wide."
