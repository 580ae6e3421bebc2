source $::env(KIT_DIR)/kit.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
foreach block $::env(BLOCKS) {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_def $::env(PICTURE_DEF)

# a close-up, with the nets of a list highlighted
set area {}
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area [list -area $::env(PICTURE_AREA)]
}
if {[info exists ::env(PICTURE_NETS)] && $::env(PICTURE_NETS) ne ""} {
  set nets_file [open $::env(PICTURE_NETS)]
  foreach name [split [string trim [read $nets_file]] \n] {
    select -type Net -name $name -highlight 0
  }
  close $nets_file
}
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
  select -type Inst -name $::env(PICTURE_CELLS) -highlight 1
}
# the close-up shows cell outlines and the highlighted nets alone
if {$area ne {}} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area $::env(PICTURE_FILE)
if {[gui::enabled]} {
  exit
}
