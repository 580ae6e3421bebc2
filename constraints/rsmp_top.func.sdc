source /opt/signoff/sdc.tcl

# clocks
# The periods are set here alone, and the bounds below follow from them. A
# speed grade's copy of this file changes only the first two lines.
set core_period 6.667
set lane_period 6.667
set hclk_period 20.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane${lane}_clk -period $lane_period [get_ports lane${lane}_clk]
}
create_clock -name hclk -period $hclk_period [get_ports hclk]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# lane inputs, west, each on its own lane clock
foreach lane {0 1 2 3} {
  set lane_edge [at_mean_arrival lane${lane}_clk]
  set lane_inputs [get_ports [list lane${lane}_valid lane${lane}_i\[*\] lane${lane}_q\[*\] lane${lane}_marker]]
  set_input_delay {*}$lane_edge -max 3.0 $lane_inputs
  set_input_delay {*}$lane_edge -min 0.0 $lane_inputs
}

# epoch strobe, south, and the aligned output, east
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 4.1 [get_ports epoch_strobe]
set_input_delay {*}$core_edge -min 0.0 [get_ports epoch_strobe]
set_output_delay {*}$core_edge -max 3.4 [get_ports out_*]
set_output_delay {*}$core_edge -min 0.0 [get_ports out_*]

# AHB-Lite, south
set ahb_budget 10.0
set ahb_edge [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_edge -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_outputs

# scan ports, idle in this mode
set_input_delay {*}$core_edge 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_edge 0.0 [get_ports {scan_out[*]}]
# A chain may begin or end on any clock, and the tester reads nothing here,
# so the scan ports are only bounded like asynchronous ports.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay $core_period -ignore_clock_latency -to [get_ports {scan_out[*]}]
# no register takes anything from or for the scan ports in this mode
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# asynchronous inputs, each timed from the clock that takes it
set_input_delay {*}$core_edge 0.0 [get_ports {core_rst_n rx_window}]
foreach lane {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival lane${lane}_clk] 0.0 [get_ports lane${lane}_rst_n]
}
set asynchronous [get_ports {core_rst_n rx_window lane*_rst_n}]
# Resets are asserted at any time and released through reset synchronizers,
# and rx_window enters a two-stage synchronizer, so only a bound on their
# delay applies, one period of the faster of the clocks that take them.
set_max_delay [expr {min($core_period, $lane_period)}] -ignore_clock_latency -from $asynchronous
# the synchronizers take these inputs at any phase of their clocks
set_false_path -hold -from $asynchronous

# hclk to core_clk: AHB request
set request_first_stage [get_pins {*u_request_sync.stage1_q*/D}]
# one core_clk period bounds the request toggle into its two-stage synchronizer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to $request_first_stage
# the synchronizer takes the toggle at any phase of core_clk
set_false_path -hold -from [get_clocks hclk] -to $request_first_stage
set request_held [get_cells {*u_ahb_slave.request_address* *u_ahb_slave.request_write* *u_ahb_slave.request_wdata*}]
# Address, write flag and write data are set no later than the hclk edge
# that flips the toggle and hold until the acknowledge returns. core_clk takes
# them only after the toggle has passed the two-stage synchronizer, two
# core_clk cycles at the earliest, so a bound of one period lets them settle
# first.
set_max_delay $core_period -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
# held data is stable whenever core_clk takes it
set_false_path -hold -from $request_held -to [get_clocks core_clk]

# core_clk to hclk: acknowledge, core ready (on the bus reset and on the
# crossing reset), interrupt
set ahb_first_stages [get_pins {*u_acknowledge_sync.stage1_q*/D *u_ready_sync.stage1_q*/D *u_alive_sync.stage1_q*/D *u_irq_sync.stage1_q*/D}]
# one core_clk period bounds the acknowledge toggle and the core-ready and
# interrupt levels into their two-stage synchronizers
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $ahb_first_stages
# the synchronizers take them at any phase of hclk
set_false_path -hold -from [get_clocks core_clk] -to $ahb_first_stages
set response_held [get_cells {*u_register_access.read_data*}]
# Read data changes on the core_clk edge that flips the acknowledge and holds
# until the next request. hclk takes it only after the acknowledge has passed
# the two-stage synchronizer, two hclk cycles at the earliest, so a bound of
# one core_clk period lets it settle first.
set_max_delay $core_period -ignore_clock_latency -from $response_held -to [get_clocks hclk]
# held data is stable whenever hclk takes it
set_false_path -hold -from $response_held -to [get_clocks hclk]

# hresetn is released on an hclk edge and timed as an AHB input. It reaches
# core_clk only through the crossing's reset synchronizer, which takes it at
# any phase, so that path keeps only a bound: one core period beyond the
# port's input delay, which the bound counts.
set_max_delay [expr {$ahb_budget + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks core_clk]

# scan data between clocks
# A chain that passes from one clock to the other does so through a lockup
# latch. scan_en holds every scan flop on its functional input in this mode,
# so the scan input captures nothing there, and the shift mode times the path
# in full. The scan flops appear at placement, so the lines wait for them.
foreach {launch capture} {core_clk hclk hclk core_clk} {
  set scan_inputs [get_pins -quiet -of_objects [all_registers -clock $capture -edge_triggered] -filter {lib_pin_name == SCD}]
  if {[llength $scan_inputs] > 0} {
    # one core period bounds the scan data into the other clock's scan inputs, as on the crossings above
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $scan_inputs
    # the scan inputs take nothing while scan_en is low
    set_false_path -hold -from [get_clocks $launch] -to $scan_inputs
  }
}
