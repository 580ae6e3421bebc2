source /opt/signoff/sdc.tcl

# clocks, all from the tester and in phase
create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period 40.0 [get_ports lane${lane}_clk]
}
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable held for shifting
set_case_analysis 1 [get_ports scan_en]
# clock gates held open and reset synchronizers passed by
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# tester
# The tester drives and samples every port, resets included, against
# core_clk, with the lane clocks and hclk in phase with it.
set tester_edge [at_mean_arrival core_clk]
set tester_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni {core_clk hclk lane0_clk lane1_clk lane2_clk lane3_clk scan_en test_mode}} {
    lappend tester_inputs $port
  }
}
set_input_delay {*}$tester_edge -max 10.0 $tester_inputs
set_input_delay {*}$tester_edge -min 0.0 $tester_inputs
set_output_delay {*}$tester_edge -max 10.0 [all_outputs]
set_output_delay {*}$tester_edge -min 0.0 [all_outputs]
