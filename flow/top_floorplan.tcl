set die_x1 $outline(top_die_width)
set die_y1 $outline(top_die_height)
set core_x0 $outline(top_margin_x)
set core_y0 $outline(top_margin_y)
set core_x1 [expr {$die_x1 - $outline(top_margin_x)}]
set core_y1 [expr {$die_y1 - $outline(top_margin_y)}]
initialize_floorplan -site $kit(site) -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(KIT_DIR)/tracks.tcl

# partitions stacked north to south on the west side, lane 0 at the north,
# all in the same orientation
set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rsmp_lane"] {get_full_name $cell}]]
if {[llength $lanes] != 4} {
  error "top floorplan: expected four partitions, found [llength $lanes]"
}
set lane_x [expr {$core_x0 + $outline(top_strip_x)}]
set lane_top [expr {$core_y1 - $outline(top_strip_y)}]
foreach lane $lanes {
  set lane_y [expr {$lane_top - $outline(lane_die_height)}]
  place_macro -macro_name $lane -location [list $lane_x $lane_y] -orientation R0 -exact
  [[ord::get_db_block] findInst $lane] setPlacementStatus FIRM
  set lane_top [expr {$lane_y - $outline(top_channel)}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The top's own cells stay in the column on the east side. Only the strip
# west of the partitions, for the lane ports' buffers, and the channel east
# of them stay open to placement.
set lane_x1 [expr {$lane_x + $outline(lane_die_width)}]
create_blockage -region [list $lane_x $core_y0 $lane_x1 $core_y1]

# pins at release 1.1's places where their list is given; otherwise each
# lane's ports face its partition's own lane pins, and its slice of the
# aligned output leaves east at the partition's height
if {[info exists frozen_pins(top)]} {
  place_listed_pins $::env(FLOW_DIR)/$frozen_pins(top)
} else {
  set block [ord::get_db_block]
  foreach lane $lanes index {0 1 2 3} {
    set inst [$block findInst $lane]
    set pin_y0 $die_y1
    set pin_y1 0
    foreach iterm [$inst getITerms] {
      if {![string match lane_* [[$iterm getMTerm] getName]]} {
        continue
      }
      set box [$iterm getBBox]
      set pin_y0 [expr {min($pin_y0, [ord::dbu_to_microns [$box yMin]])}]
      set pin_y1 [expr {max($pin_y1, [ord::dbu_to_microns [$box yMax]])}]
    }
    set lane_ports [lmap port [get_ports lane${index}_*] {get_full_name $port}]
    set_io_pin_constraint -pin_names $lane_ports -region left:[expr {$pin_y0 - 10}]-[expr {$pin_y1 + 10}]

    set box [$inst getBBox]
    set slice_y0 [ord::dbu_to_microns [$box yMin]]
    set slice_y1 [ord::dbu_to_microns [$box yMax]]
    set slice_ports {}
    for {set bit [expr {24 * $index}]} {$bit < 24 * ($index + 1)} {incr bit} {
      lappend slice_ports "out_data\[$bit\]"
    }
    set_io_pin_constraint -pin_names $slice_ports -region right:$slice_y0-$slice_y1
  }
  set_io_pin_constraint -pin_names {out_valid out_epoch} -region right:*

  # clocks, resets, the AHB port and scan leave south, under the column, the
  # channel and the partitions' east ends; at two tracks a pin the column
  # alone is too narrow for them
  set south_ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![string match lane* $name] && ![string match out_* $name]} {
      lappend south_ports $name
    }
  }
  set south_x0 [expr {$lane_x1 - 200}]
  set_io_pin_constraint -pin_names $south_ports -region bottom:$south_x0-$core_x1
  place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks
}
