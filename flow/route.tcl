source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

load_stage 4_cts
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_test_controls
set_dont_use $kit(dont_use)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set period [get_property [get_clocks core_clk] period]
foreach {layer adjustment} $layer_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The partition's abstract has no antenna values, so every net that crosses
# its edge gets a diode at the top before routing.
if {$level eq "top"} {
  source $::env(FLOW_DIR)/top_antennas.tcl
}

# Long signal nets take their rule from a first global route, so that the
# routes and the repair below see the rule's tracks.
if {$long_net_length($level) ne ""} {
  global_route
  set long_nets [long_signal_nets $long_net_length($level) $reports/5_1_grt.lengths.txt]
  puts "long net rule on [rule_nets long_rule $wire_rule(long) $long_nets] nets"
}

# global routes
global_route -congestion_report_file $reports/5_1_grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_grt.before_repair

# repair on the global routes, setup first
# The electrical repair would size the reset trees' buffers down, which cost
# the recovery checks up to 0.35 ns after the clock tree stage, so they keep
# the sizes that placement and the tree stage gave them.
global_route -start_incremental
set reset_tree [get_cells [reset_buffers]]
set_dont_touch $reset_tree
repair_design
unset_dont_touch $reset_tree
# Setup repair here sizes every cell for slack and area, and its sizing down
# gave away up to 1 ns that placement and the tree stage had promised, so it
# sizes no cell down, and it moves no cell off the sagging rails, for the
# reason given in the tree stage.
repair_timing -setup -setup_margin 0 -skip_size_down {*}$repair_in_place
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit(hold_cells)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt.congestion_after.rpt

# nets that the repair made long get the rule too, and a new global route
if {$long_net_length($level) ne ""} {
  set long_nets [long_signal_nets $long_net_length($level) $reports/5_1_grt.lengths_after.txt]
} else {
  set long_nets {}
}
if {[llength $long_nets]} {
  puts "long net rule on [rule_nets long_rule $wire_rule(long) $long_nets] more nets"
  global_route -congestion_report_file $reports/5_1_grt.congestion_rules.rpt -verbose
}

# antennas on the global routes
repair_antennas $kit(antenna_cell) -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/5_1_grt.antenna.txt

global_connect
estimate_parasitics -global_routing
report_stage_timing 5_1_grt
save_stage 5_1_grt

# detailed routes
set_thread_count $route_threads
detailed_route -output_drc $reports/5_2_route.drc.rpt -verbose 1
check_antennas -report_file $reports/5_2_route.antenna.txt
save_stage 5_2_route

# fill, plain filler cells only, since decap cells break Metal1 spacing
filler_placement $kit(fill_cells)
global_connect
check_placement -verbose
check_supplies 5_3_fill
save_stage 5_3_fill
