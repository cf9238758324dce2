set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# PROCESS MONITOR SUPPLY PINS
# The M6 straps are laid on the monitor's own supply pins: VSS at the strap offset and VDD one pin
# step above, as the pins alternate on its west edge. The pitch is twice the monitor's pin period of
# 2.816 um, so two pairs of straps end on its pins (joined after the grid is built).
set m6_pitch 5.632
set m6_width 0.288
set procmon {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set procmon $inst
  }
}
set origin_y [lindex [$procmon getLocation] 1]
foreach net {VSS VDD} {
  set centres {}
  foreach mpin [[[$procmon getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] == "M6"} {
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2 + $origin_y}]
      }
    }
  }
  if {[llength $centres] == 0} {
    utl::error FLW 930 "The process monitor has no $net pin on M6."
  }
  set lowest($net) [tcl::mathfunc::min {*}$centres]
}
set m6_offset [expr {fmod(($lowest(VSS) - [$core yMin]) / double($dbu), $m6_pitch)}]
set m6_spacing [expr {($lowest(VDD) - $lowest(VSS)) / double($dbu) - $m6_width}]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
