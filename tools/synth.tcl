source $::env(KIT_DIR)/kit.tcl

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)

# slow corner, the SRAM last since the first library sets the units
read_liberty [lindex $kit(libs,slow) 0]
read_liberty [lindex $kit(libs,slow) 1]
read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
read_lef $kit(sram_lef)
set_dont_use $kit(dont_use)
set_tie_cells -high $kit(tie_high) -low $kit(tie_low)

# registers as written, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $design {*}$::env(VERILOG_FILES)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

file delete -force $results/1_stages
synthesize -stages $results/1_stages

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $results/1_synth.v
