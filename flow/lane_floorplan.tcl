set core_x0 $outline(lane_margin_x)
set core_y0 $outline(lane_margin_y)
set core_x1 [expr {$core_x0 + $outline(lane_core_width)}]
set core_y1 [expr {$core_y0 + $outline(lane_core_height)}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $outline(lane_die_width) $outline(lane_die_height)] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(KIT_DIR)/tracks.tcl

# SRAM banks at the west end, pin edges facing across the channel; the lower
# bank is mirrored so that bit k of both banks lies at the same x
set banks [lsort [lmap cell [get_cells -filter "ref_name == $kit(sram)"] {get_full_name $cell}]]
if {[llength $banks] != 2} {
  error "lane floorplan: expected two SRAM banks, found [llength $banks]"
}
set sram_master [[ord::get_db] findMaster $kit(sram)]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]
place_macro -macro_name [lindex $banks 0] -location [list $core_x0 [expr {$core_y1 - $sram_height}]] -orientation R0 -exact
place_macro -macro_name [lindex $banks 1] -location [list $core_x0 $core_y0] -orientation MX -exact
foreach bank $banks {
  [[ord::get_db_block] findInst $bank] setPlacementStatus FIRM
}

# rows stop a keep-out short of the banks; the write side and the capture
# registers fill the channel up to it
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins at release 1.1's places where their list is given; otherwise lane
# pins enter the channel from the west and the rest leave east
if {[info exists frozen_pins(lane)]} {
  place_listed_pins $::env(FLOW_DIR)/$frozen_pins(lane)
} else {
  set channel_y0 [expr {$core_y0 + $sram_height + 10}]
  set channel_y1 [expr {$core_y1 - $sram_height - 10}]
  set lane_ports [lmap port [get_ports {lane_*}] {get_full_name $port}]
  set east_ports {}
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $lane_ports} {
      lappend east_ports [get_full_name $port]
    }
  }
  set_io_pin_constraint -pin_names $lane_ports -region left:$channel_y0-$channel_y1
  set_io_pin_constraint -pin_names $east_ports -region right:*
  place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks
}
