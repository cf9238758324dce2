read_db $::env(TILE_DB)

# Physical-only cells carry no logic, so the netlist leaves them out.
set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    if {[string match TAPCELL* [$cell getName]] || [string match FILLER* [$cell getName]] || [string match DECAP* [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(TILE_NETLIST_OUT)
