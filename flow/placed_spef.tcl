source [file dirname [info script]]/common.tcl

# placement's wire estimates of one corner written as parasitics, for flat
# timing before any level has a clock tree
load_stage 3_place
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement -spef_file $::env(PLACED_SPEF)
