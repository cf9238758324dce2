foreach lef $::env(TILE_LEFS) {
  read_lef $lef
}
read_def $::env(TILE_DEF)
save_image -resolution 0.1 $::env(TILE_IMAGE)
