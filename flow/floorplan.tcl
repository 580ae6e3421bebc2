source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl
source $::env(OUTLINE)
set level $::env(LEVEL)

load_libraries
read_verilog $results/1_synth.v
link_design $design
set_wire_values

# outline, macros and pins
source $::env(FLOW_DIR)/${level}_floorplan.tcl
check_macros 2_floorplan

# scan flops in place of plain ones, before the grid and before the
# constraints, which the swap would drop where they name a flop's pins
source $::env(FLOW_DIR)/scan_replace.tcl
read_constraints $::env(SDC_FILE)

# grid
source $::env(FLOW_DIR)/${level}_grid.tcl
check_supplies 2_floorplan

report_design_area > $reports/2_floorplan.area.txt
save_stage 2_floorplan
