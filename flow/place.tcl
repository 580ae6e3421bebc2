source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

load_stage 2_floorplan
read_constraints $::env(SDC_FILE)
set_dont_use $kit(dont_use)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
set period [get_property [get_clocks core_clk] period]

# a first placement orders the scan chains by location
global_placement -density $place_density($level)
set ::scan_report $reports/scan_chains.rpt
source $::env(FLOW_DIR)/scan_stitch.tcl
check_constrained 3_place

# port buffers, then the timing-driven placement from where the cells stand
buffer_ports
global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density($level)

# electrical repair and legal places
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 [join $kit(tie_low) /]
repair_tie_fanout -separation 2 [join $kit(tie_high) /]

# spare cells, placed and tied before the cells around them are legalized
source $::env(FLOW_DIR)/spares.tcl
detailed_placement

# setup, to the stage's margin
estimate_parasitics -placement
repair_timing -setup -setup_margin [expr {$setup_margin(place) * $period}]
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_macros 3_place
check_supplies 3_place

estimate_parasitics -placement
report_design_area > $reports/3_place.area.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/3_place.setup.txt
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/3_place.groups.txt
report_checks -path_delay max -group_path_count 200 -format end -digits 3 > $reports/3_place.endpoints.txt
report_tns -digits 3 > $reports/3_place.tns.txt
report_wns -digits 3 >> $reports/3_place.tns.txt
report_worst_slack -max -digits 3 >> $reports/3_place.tns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.electrical.txt
save_stage 3_place
