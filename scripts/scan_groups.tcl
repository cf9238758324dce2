# STAGGER GROUPS
# A register belongs to group g when shift_clk[g] reaches its clock pin through the root muxes,
# buffers and clock gates. Registers that no shift clock reaches (reset synchronizers, capture
# pulse controller) belong to no group and stay out of the chains.

proc scan_is_register {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [$master getName]]
}

proc scan_groups {block} {
  set groups [dict create]
  for {set group 0} {$group < 4} {incr group} {
    set port [$block findBTerm "shift_clk\[$group\]"]
    if {$port == "NULL" || [$port getNet] == "NULL"} {
      utl::error FLW 910 "Port shift_clk\[$group\] is missing or drives nothing."
    }
    set pending [list [$port getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        # A hardened block has chains of its own, and its outputs are no clock.
        if {[$master isBlock]} {
          continue
        }
        if {[scan_is_register $master]} {
          if {[[$iterm getMTerm] getName] == "CLK"} {
            set name [$inst getName]
            if {[dict exists $groups $name] && [dict get $groups $name] != $group} {
              utl::error FLW 911 "Register $name is reached from two shift clocks."
            }
            dict set groups $name $group
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $groups
}

# Scan flop for a plain rising-edge flop of the same drive and threshold voltage.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return "SDFHx${drive}_$suffix"
  }
  return ""
}
