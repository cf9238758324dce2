# INPUTS
set view $::env(ABSTRACT_VIEW)
if {$view eq "lef"} {
  set inputs {ABSTRACT_ODB}
} elseif {$view in {SS TT FF}} {
  set inputs {ABSTRACT_TILE_LIB ABSTRACT_PROCMON_LIB ABSTRACT_NETLIST ABSTRACT_SPEF ABSTRACT_SDC}
} else {
  error "ABSTRACT_VIEW is $view, not lef, SS, TT or FF"
}
foreach name $inputs {
  if {![file isfile $::env($name)]} {
    error "$name: $::env($name) is missing"
  }
}

# LEF ABSTRACT
# Every layer in use is blocked over the whole die. Pins keep their placed shapes, the supplies
# those of the top's own grid.
if {$view eq "lef"} {
  read_db $::env(ABSTRACT_ODB)
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)

  # The abstract also blocks the implant layers of the three threshold voltages, which the chip
  # does not route. Only the metal obstructions are kept, as in the tile's abstract.
  set source [open $::env(ABSTRACT_OUT)]
  set lines [split [read $source] "\n"]
  close $source
  set sink [open $::env(ABSTRACT_OUT) w]
  set in_obstruction 0
  set keep 1
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] == "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] == "END"} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [lindex $words 0] == "LAYER"} {
      set keep [regexp {^M[1-9]$} [lindex $words 1]]
    }
    if {$keep} {
      puts $sink $line
    }
  }
  close $sink
  exit
}

# LIBRARIES OF THE CORNER
# One corner a session. With several loaded, the fast view gets the slow clock-to-output times.
set corner $view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(ABSTRACT_PROCMON_LIB)
read_liberty $::env(ABSTRACT_TILE_LIB)

# NETLIST
# No LEF is read, so the design is linked from Liberty and the tiles are their timing views.
read_verilog $::env(ABSTRACT_NETLIST)
link_design posm_top
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7} {
  if {[get_property [get_cells $tile] ref_name] ne "posm_tile"} {
    error "$tile is not a posm_tile"
  }
}

# PARASITICS
# The extraction covers the top's own nets. A driver without parasitics is accepted only on a net
# that has no load, such as an adder's unused carry output.
read_spef $::env(ABSTRACT_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "can't read the parasitic annotation report"
}
if {$partial > 0} {
  error "$partial drivers are partly without parasitics in $::env(ABSTRACT_SPEF)"
}
set listed 0
set drivers {}
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated} $name]} {
    set listed 1
  } elseif {[regexp {^Found} $name]} {
    set listed 0
  } elseif {$listed && $name ne ""} {
    lappend drivers $name
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports $name]
    }
    set net [get_nets -of_objects $driver]
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
}
if {[llength $drivers] != $unannotated} {
  error "the annotation report counts $unannotated drivers without parasitics and lists [llength $drivers]"
}
if {[llength $loaded] > 0} {
  error "[llength $loaded] of $unannotated drivers without parasitics have loads, such as [lrange $loaded 0 4]"
}
puts "parasitics: $unannotated drivers without parasitics, none with a load"

# CONSTRAINTS WITHOUT DRIVING CELLS
# A driving cell on the clock ports would be counted into every arc of the model, and the flow's
# copy names it from the slow library at every corner. Those lines are dropped.
set source [open $::env(ABSTRACT_SDC)]
set sdc $::env(ABSTRACT_WORK)/posm_top_$corner.sdc
set sink [open $sdc w]
set dropped 0
foreach line [split [read $source] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    puts $sink $line
  }
}
close $source
close $sink
puts "constraints: $dropped set_driving_cell lines left out"
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model $::env(ABSTRACT_OUT)
