source /opt/signoff/sdc.tcl

# clocks
# The periods are set here alone, and the bounds below follow from them. A
# speed grade's copy of this file changes only these two lines.
set core_period 6.667
set lane_period 6.667
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_clk -period $lane_period [get_ports lane_clk]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan held off in the functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates and reset synchronizers in their functional state
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
# The partition's timing views are written without drivers, since the top's
# own buffers drive its pins there.
if {![info exists ::block_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# lane interface, west edge
# The lane pins come straight from the top's west ports, whose budget is
# 3.0 ns after lane_clk. The top adds about 0.2 ns of wire and buffering
# between its port and this edge, so 3.2 ns is left outside.
set lane_edge [at_mean_arrival lane_clk]
set lane_inputs [get_ports {lane_valid lane_i[*] lane_q[*] lane_marker}]
set_input_delay {*}$lane_edge -max 3.2 $lane_inputs
set_input_delay {*}$lane_edge -min 0.0 $lane_inputs

# core interface, east edge
# Every east-edge signal is registered on both sides of the boundary. The
# top's side takes a fixed 3.5 ns, whatever the period: its register's
# clock-to-output of about 0.5 ns, buffering, and wire across the 20 um
# channel. The rest of the period, uncertainty included, is the partition's
# (4.0 ns at 7.5 ns). Outputs are budgeted alike. The minimum of 0 covers a
# top register placed at the pin.
set top_side 3.5
set core_edge [at_mean_arrival core_clk]
set core_inputs [get_ports {core_rst_n rx_window epoch_sync[*] slip_go slip_ack
  reg_valid reg_write reg_addr[*] reg_wdata[*]}]
set core_outputs [get_ports {slip_req slip_dir sample_* delay_* reg_rdata[*]}]
set_input_delay {*}$core_edge -max $top_side $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set_output_delay {*}$core_edge -max $top_side $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# scan ports, idle in this mode
set_input_delay {*}$core_edge 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge 0.0 [get_ports {scan_out[*]}]
# A chain may begin or end on either clock, and the tester reads nothing here,
# so the scan ports are only bounded like asynchronous ports.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no register takes anything from or for the scan ports in this mode
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# lane reset, asynchronous
set_input_delay {*}$lane_edge 0.0 [get_ports lane_rst_n]
# lane_rst_n is asserted at any time and released through the partition's
# own reset synchronizer, so only a bound on its delay applies.
set_max_delay $lane_period -ignore_clock_latency -from [get_ports lane_rst_n]
# the synchronizer takes the release at any phase of lane_clk
set_false_path -hold -from [get_ports lane_rst_n]

# lane_clk to core_clk
set pointer_first_stages [get_pins {*u_write_pointer_sync.stage1_q*/D}]
# The Gray-coded write pointer enters two-stage synchronizers. Its bits must
# arrive within one lane_clk period of each other, so the delay is bounded
# to one period and only one bit can be in flight.
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks lane_clk] -to $pointer_first_stages
# the synchronizers take the pointer at any phase of core_clk
set_false_path -hold -from [get_clocks lane_clk] -to $pointer_first_stages
set marker_first_stage [get_pins {*u_marker_sync.stage1_q*/D}]
# one period bounds the marker toggle into its two-stage synchronizer
set_max_delay $lane_period -ignore_clock_latency -from [get_clocks lane_clk] -to $marker_first_stage
# the synchronizer takes the toggle at any phase of core_clk
set_false_path -hold -from [get_clocks lane_clk] -to $marker_first_stage
set marker_held [get_cells {*u_write.marker_pointer*}]
# The marker pointer changes on the lane_clk edge that flips the toggle and
# then holds for at least 8 lane_clk cycles. core_clk takes it only after the
# toggle has passed the two-stage synchronizer, two core_clk cycles at the
# earliest, so a bound of one period lets it settle first.
set_max_delay $core_period -ignore_clock_latency -from $marker_held -to [get_clocks core_clk]
# held data is stable whenever core_clk takes it
set_false_path -hold -from $marker_held -to [get_clocks core_clk]

# core_clk to lane_clk
set window_first_stage [get_pins {*u_window_sync.stage1_q*/D}]
# one period bounds the receive window into its two-stage synchronizer on lane_clk
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $window_first_stage
# the synchronizer takes the window at any phase of lane_clk
set_false_path -hold -from [get_clocks core_clk] -to $window_first_stage

# scan data between clocks
# A chain that passes from one clock to the other does so through a lockup
# latch. scan_en holds every scan flop on its functional input in this mode,
# so the scan input captures nothing there, and the shift mode times the path
# in full. The scan flops appear at placement, so the lines wait for them.
foreach {launch capture} {lane_clk core_clk core_clk lane_clk} {
  set scan_inputs [get_pins -quiet -of_objects [all_registers -clock $capture -edge_triggered] -filter {lib_pin_name == SCD}]
  if {[llength $scan_inputs] > 0} {
    # one period bounds the scan data into the other clock's scan inputs, as on the crossings above
    set_max_delay [expr {min($core_period, $lane_period)}] -ignore_clock_latency -from [get_clocks $launch] -to $scan_inputs
    # the scan inputs take nothing while scan_en is low
    set_false_path -hold -from [get_clocks $launch] -to $scan_inputs
  }
}
