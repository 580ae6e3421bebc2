source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

# In scan shift every clock comes in phase from the tester, so the paths
# between clocks that the functional mode leaves without a hold check are
# checked here, and repaired in a session of their own.
load_stage 4_1_cts
set ::clock_tree_built 1
read_constraints $::env(SHIFT_SDC_FILE)
set_dont_use $kit(dont_use)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

estimate_parasitics -placement
report_stage_timing 4_cts.shift_before
unset_dont_use $kit(hold_cells)
repair_timing -hold -hold_margin $hold_margin
set_dont_use $kit(hold_cells)
detailed_placement
check_placement -verbose
global_connect
check_supplies 4_cts

estimate_parasitics -placement
report_stage_timing 4_cts.shift
save_stage 4_cts
