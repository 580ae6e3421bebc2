# laypnr's global-route estimate foretells the extraction from the rules
# file named here, with the wires around each route, in place of the layer
# values. It takes that one file for every corner, and holds until
# set_layer_rc gives values again. flow/common.tcl names the file in
# estimate_rules.
set_extraction_rules_file $estimate_rules
