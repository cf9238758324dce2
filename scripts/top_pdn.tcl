set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# BUMP SITES
set bump_dir [file dirname $::env(TOP_BUMP_FILE)]
exec python3 [file join [file dirname [info script]] top_bumps.py] \
  --die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}] --out $bump_dir
source $::env(TOP_BUMP_FILE)

# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails, M5 and M6 straps where the top's own cells sit (the tiles cut them), M7 straps over
# everything, and the M8 and M9 bump straps.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.96
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.96
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.0 -pitch 8.64 -offset 2.0 -extend_to_boundary

# Each net's strap is centered bump_strap_offset to one side of the bump line, VDD first, so that
# a pad of either net covers its own strap. pdngen counts the offset from the core origin to the
# first strap's center.
set strap_spacing [expr {2 * $bump_strap_offset - $bump_strap_width}]
set m9_offset [expr {$bump_x0 - $bump_strap_offset - $core_x0}]
set m8_offset [expr {$bump_y0 - $bump_strap_offset - $core_y0}]
add_pdn_stripe -grid top -layer M8 -width $bump_strap_width -spacing $strap_spacing \
  -pitch $bump_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $bump_strap_width -spacing $strap_spacing \
  -pitch $bump_pitch -offset $m9_offset -extend_to_boundary

# Cut pitches keep the M6 to M7 and M8 to M9 via arrays within the kit's rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# The core grid's M7 straps cross every tile and join its M6 supply pins.
define_pdn_grid -name tile -macro -cells posm_tile -voltage_domains CORE -grid_over_boundary \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
