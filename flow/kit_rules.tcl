source $::env(KIT_DIR)/kit.tcl

read_lef $kit(tech_lef)
read_def $::env(RULES_DIR)/rules_pattern.def

# nominal rules, as the kit's layer values
define_process_corner -ext_model_index 0 rc
extract_parasitics -ext_model_file $kit(rcx_rules)
write_spef $::env(RULES_DIR)/rules_pattern.spef
