read_db $::env(TILE_DB)
write_def $::env(TILE_DEF)
