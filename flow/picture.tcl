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

# PICTURE_NETS may name several lists, each in its own highlight group, the
# groups in the order of PICTURE_NET_GROUPS (0, 1 and so on by default).
# Highlighting needs the GUI, so a list is only drawn by openroad -gui, and
# there an error leaves the window open, so this script exits itself.
set nets_files {}
if {[info exists ::env(PICTURE_NETS)]} {
  set nets_files $::env(PICTURE_NETS)
}
set groups {}
if {[info exists ::env(PICTURE_NET_GROUPS)]} {
  set groups $::env(PICTURE_NET_GROUPS)
}
set group 0
foreach path $nets_files {
  if {![gui::enabled]} {
    puts "picture: highlighted nets need openroad -gui"
    exit 1
  }
  if {[llength $groups]} {
    set group [lindex $groups [lsearch -exact $nets_files $path]]
  }
  set nets_file [open $path]
  set names [split [string trim [read $nets_file]] \n]
  close $nets_file
  if {![llength $names]} {
    puts "picture: no nets in $path"
    exit 1
  }
  foreach name $names {
    if {[[ord::get_db_block] findNet $name] eq "NULL"} {
      puts "picture: no net $name to highlight in $path"
      exit 1
    }
    gui::highlight_net $name $group
  }
  puts "picture: [llength $names] nets of $path in highlight group $group"
  incr group
}
if {[info exists ::env(PICTURE_CELLS)] && $::env(PICTURE_CELLS) ne ""} {
  select -type Inst -name $::env(PICTURE_CELLS) -highlight [expr {max($group, 1)}]
}

# a close-up or a picture of highlighted nets shows cell outlines and the
# highlighted nets alone
if {$area ne {} || [llength $nets_files]} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
}
if {[llength $nets_files] > 1 && $area eq {}} {
  gui::set_display_controls "Instances/StdCells/*" visible false
}

# The GUI's own view is a narrow window, so the whole die is named as the area.
if {$area eq {} && [gui::enabled]} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area [list -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$area $::env(PICTURE_FILE)
if {[gui::enabled]} {
  exit
}
