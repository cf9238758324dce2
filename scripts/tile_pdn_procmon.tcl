set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]

# JOIN PROCESS MONITOR SUPPLY PINS
# Straps of VSS and VDD that line up with the monitor's M6 supply pins stop short of the block; the
# gap to each such pin is closed with a short piece of strap on M6. Every supply net of the monitor
# must be joined at least once.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] origin_x origin_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$net isSpecial]} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    set joined 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] != $m6} {
          continue
        }
        set pin_low [expr {[$pin_box yMin] + $origin_y}]
        set pin_high [expr {[$pin_box yMax] + $origin_y}]
        set pin_east [expr {[$pin_box xMax] + $origin_x}]
        set strap {}
        foreach box [$swire getWires] {
          if {[$box getTechLayer] == $m6 && [$box yMin] == $pin_low && [$box yMax] == $pin_high
              && [$box xMax] <= $origin_x} {
            set strap $box
          }
        }
        if {$strap != ""} {
          odb::dbSBox_create $swire $m6 [$strap xMax] $pin_low $pin_east $pin_high STRIPE
          incr joined
        }
      }
    }
    if {$joined == 0} {
      utl::error FLW 931 "No [$net getName] strap on M6 lines up with a pin of [$inst getName]."
    }
    utl::info FLW 932 "Joined [$inst getName] [[$iterm getMTerm] getName] to $joined [$net getName] straps."
  }
}
