source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

load_stage 3_place
read_constraints $::env(SDC_FILE)
set_dont_use $kit(dont_use)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set period [get_property [get_clocks core_clk] period]

# A partition's lane clock is one pin, whose own tree is inside it. The tree
# builder would put that net's buffer anywhere in the top's column, so the
# net is left out here and buffered beside the partition below.
set lane_clock_nets [get_nets -quiet {lane?_clk}]
if {[llength $lane_clock_nets]} {
  set_cts_config -skip_nets $lane_clock_nets
}

# trees from the clock ports through the clock gates; at the top the
# partitions' clock pins count with the latency of their timing views
# a level with the flow's own clock rule takes none from the tree builder
set tree_rule {}
if {$level in $clock_rule_levels} {
  set tree_rule {-apply_ndr none}
}
clock_tree_synthesis -buf_list $kit(cts_buffers) -root_buf $kit(cts_root_buffer) \
  -sink_clustering_size $cts_cluster_size -sink_clustering_buffer $cts_leaf_buffer \
  -max_skew $cts_max_skew {*}$tree_rule
buffer_bare_clock_nets [lindex $kit(cts_buffers) 1]

# The top centres its partitions on trial global routes below, which must
# already carry the clock rule, so the top's trunks take it here.
if {$level eq "top" && $level in $clock_rule_levels} {
  puts "clock rule on [rule_nets clock_rule $wire_rule(clock) [clock_trunk_nets]] nets"
}

# The partitions' registers are centred on the top's own at the slow corner.
# Their tree delays come from the extracted timing views, while placement
# estimates put the top's own registers about 7% early against extraction,
# so the arrivals are taken on trial global routes.
if {$level eq "top"} {
  set_propagated_clock [all_clocks]
  foreach {layer adjustment} $layer_adjustment($level) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  global_route -start_incremental
  estimate_parasitics -global_routing
  center_partition_clocks {u_lane0 u_lane1 u_lane2 u_lane3} core_clk core_clk slow \
    [lindex $kit(cts_buffers) 1] -global_routing
  global_route -end_incremental
}
foreach {follower leader} $clock_followers($level) {
  estimate_parasitics -placement
  delay_clock_root $follower $leader [lindex $kit(cts_buffers) 1]
}

# In scan shift the lane clocks and core_clk come from the tester in phase,
# and the partition closed its own shift paths with both clock pins in
# phase. Each lane clock is therefore delayed to reach its partition with
# core_clk, measured at the slow corner.
if {$level eq "top"} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach lane {0 1 2 3} {
    balance_partition_clock u_lane$lane lane_clk lane${lane}_clk core_clk core_clk slow \
      [lindex $kit(cts_buffers) 1]
  }
}
report_cts -out_file $reports/4_cts.tree.txt

# Port delays count from the mean arrival at the registers once the tree
# stands, so the constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
free_test_controls
detailed_placement

# setup, then hold at both corners with the delay cells freed
estimate_parasitics -placement
repair_design
# No sizing down for area, which the routed slack would lose. The repair
# would also move cells off the supply rails that sag most, up to 58 um in
# the Farrow filter, and that cost its paths up to 0.25 ns of the slack
# that placement promised, while IR drop stays far inside its limit.
repair_timing -setup -setup_margin [expr {$setup_margin(cts) * $period}] -skip_size_down {*}$repair_in_place
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit(hold_cells)
detailed_placement
check_placement -verbose

global_connect
check_supplies 4_cts

# the clock rule on the tree above the leaves, given at the partition once the tree is repaired
if {$level eq "lane" && $level in $clock_rule_levels} {
  puts "clock rule on [rule_nets clock_rule $wire_rule(clock) [clock_trunk_nets]] nets"
}

estimate_parasitics -placement
report_stage_timing 4_1_cts
report_clock_skew -digits 3 > $reports/4_1_cts.skew.txt
save_stage 4_1_cts
