# The DEF is replaced only when its content changes, because the flow merges the GDS again, with a
# new time stamp in it, whenever the DEF is newer.
read_db $::env(TILE_DB)
set target $::env(TILE_DEF)
write_def $target.new
if {[file exists $target] && ![catch {exec cmp -s $target $target.new}]} {
  file delete $target.new
} else {
  file rename -force $target.new $target
}
