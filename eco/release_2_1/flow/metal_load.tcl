source [file dirname [info script]]/common.tcl
source $::env(FLOW_DIR)/settings.tcl

# the spliced DEF as the ECO's database
load_libraries
read_def $results/$::env(ECO_STAGE).spliced.def
set_wire_values
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
check_placement -verbose
check_supplies $::env(ECO_STAGE)
save_stage $::env(ECO_STAGE)
