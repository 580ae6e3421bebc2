source [file dirname [info script]]/common.tcl
set views $::env(VIEWS_DIR)
file mkdir $views

# one corner a session, so that each view has its own corner's delays
if {[llength $corners] != 1} {
  error "views: one corner a session, not $corners"
}
set corner [lindex $corners 0]
load_stage $::env(VIEW_STAGE)

# without port drivers, which the top's own cells replace
set ::block_views 1
if {$::env(VIEW_STAGE) ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
stage_parasitics $::env(VIEW_STAGE)
write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
