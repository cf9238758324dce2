set corner $::env(FLAT_CORNER)
set level $::env(FLAT_LEVEL)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# LIBRARIES
# One corner per session, because with several corners loaded the timer mixes their latencies.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach {group stamp} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$stamp.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $::env(FLAT_PROCMON_LIB)

# NETLISTS AND PARASITICS
# The tile is read as a module, so that every copy in the top keeps its own hierarchy for
# read_spef -path.
read_verilog $::env(FLAT_TILE_NETLIST)
if {$level eq "tile"} {
  link_design posm_tile
  read_spef $::env(FLAT_TILE_SPEF)
} elseif {$level eq "top"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design -hier posm_top
  foreach tile $tiles {
    if {[get_property [get_cells $tile] ref_name] ne "posm_tile"} {
      error "$tile is not a posm_tile"
    }
  }
  read_spef $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(FLAT_TILE_SPEF)
  }
} else {
  error "FLAT_LEVEL is $level, not tile or top"
}
