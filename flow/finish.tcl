source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/extract.tcl
set level $::env(LEVEL)

load_stage $::env(FINISH_FROM)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# the database and DEF first, since extraction drops the router's patches
save_stage 6_final

# hand-off netlists: one without the physical-only cells for simulation and
# timing, one with every cell and the supply connections for LVS
write_verilog -remove_cells [concat $kit(fill_cells) $kit(antenna_cell) $kit(tap_cells)] $results/6_final.logical.v
write_verilog -include_pwr_gnd $results/6_final.physical.v

extract_corners $results/6_final
foreach corner $corners {
  read_spef -corner $corner $results/6_final.$corner.spef
}

report_stage_timing 6_final
report_clock_skew -digits 3 > $reports/6_final.skew.txt
check_antennas -report_file $reports/6_final.antenna.txt
detailed_route -check_only -output_drc $reports/6_final.drc.rpt
