source $::env(KIT_DIR)/kit.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_FILE)
