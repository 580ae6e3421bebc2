# worst setup path of each class of the speed trial, sourced by flat_timing.tcl

proc trial_class {name args} {
  global out
  if {[catch {find_timing_paths -path_delay max {*}$args -group_path_count 1 -endpoint_path_count 1} paths]} {
    puts "trial class $name: no path ($paths)"
    return
  }
  if {[llength $paths] == 0} {
    puts "trial class $name: no path"
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts [format "trial class %s: slack %.3f ns, %s to %s" $name [get_property $worst slack] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
  report_checks -path_delay max {*}$args -group_path_count 3 -endpoint_path_count 1 -digits 3 \
    -fields {slew cap fanout} > $out.class.$name.txt
}

set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
proc lane_pins {patterns} {
  global lanes
  set names {}
  foreach lane $lanes {
    foreach pattern $patterns {
      lappend names $lane/$pattern
    }
  }
  return [get_pins -quiet $names]
}

# partition inside
trial_class farrow -to [lane_pins u_farrow.*/D]
trial_class correlator_lags -to [lane_pins u_correlator.g_lag*/D]
trial_class correlator -to [lane_pins u_correlator.*/D]
trial_class sram_read -from [lane_pins u_bank_*/B_CLK]
trial_class bank_mux -from [lane_pins u_window.even_q*/CLK] -to [lane_pins */D]
trial_class loop -to [lane_pins u_loop.*/D]

# partition boundary
trial_class lane_data -from [get_ports {lane*_valid lane*_i[*] lane*_q[*] lane*_marker}]
trial_class partition_inputs -through [lane_pins {reg_* slip_go slip_ack epoch_sync* rx_window}]
trial_class partition_outputs -through [lane_pins {slip_req slip_dir sample_* delay_* reg_rdata*}]

# top inside
trial_class slip_arbiter -to [get_pins -quiet {u_slip_arbiter.*/D}]
trial_class aligner -to [get_pins -quiet {u_aligner.*/D u_aligner*/D}]
trial_class epoch_generator -to [get_pins -quiet {u_epoch_generator.*/D}]

# top ports
trial_class epoch_strobe -from [get_ports epoch_strobe]
trial_class aligned_vector -to [get_ports {out_*}]
trial_class ahb_inputs -from [get_ports {h*}]
trial_class ahb_outputs -to [get_ports {hrdata* hreadyout hresp irq}]

# between core_clk and hclk
trial_class core_to_hclk -from [get_clocks core_clk] -to [get_clocks hclk]
trial_class hclk_to_core -from [get_clocks hclk] -to [get_clocks core_clk]
report_checks -path_delay max -from [get_clocks core_clk] -to [get_clocks hclk] -group_path_count 20 \
  -format end -digits 3 > $out.core_to_hclk.end.txt
report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks core_clk] -group_path_count 20 \
  -format end -digits 3 > $out.hclk_to_core.end.txt

# worst of every group
report_checks -path_delay max -group_path_count 1 -digits 3 -format end > $out.groups.txt
