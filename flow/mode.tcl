source [file dirname [info script]]/common.tcl
set mode $::env(MODE)
set stage $::env(MODE_STAGE)

load_stage $stage
if {$stage ni {2_floorplan 3_place}} {
  set ::clock_tree_built 1
}
read_constraints $::env(MODE_SDC)
check_constrained $stage.$mode

stage_parasitics $stage
report_checks -path_delay min_max -group_path_count 5 -digits 3 > $reports/$stage.$mode.paths.txt
report_tns -digits 3 > $reports/$stage.$mode.tns.txt
report_wns -digits 3 >> $reports/$stage.$mode.tns.txt
report_worst_slack -max -digits 3 >> $reports/$stage.$mode.tns.txt
report_tns -min -digits 3 >> $reports/$stage.$mode.tns.txt
report_worst_slack -min -digits 3 >> $reports/$stage.$mode.tns.txt
write_sdc $results/$stage.$mode.sdc
