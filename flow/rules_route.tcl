source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)
set out $::env(RULES_DIR)

load_libraries
read_def $::env(RULES_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)
foreach {layer adjustment} $layer_adjustment($level) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# the global router skips a net that has wires
proc drop_wires {} {
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# routes without the rule
drop_wires
global_route -allow_congestion -congestion_report_file $out/plain.congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $out/plain.spef
report_wire_length -net [get_nets *] -global_route -verbose -file $out/plain.lengths.txt

# the rule on the clock nets and the listed nets, first on the same routes
create_ndr -name ruled -spacing $::env(RULES_SPACING) -width $::env(RULES_WIDTH)
assign_ndr -ndr ruled -all_clocks
set channel [open $::env(RULES_NETS)]
while {[gets $channel name] >= 0} {
  assign_ndr -ndr ruled -net $name
}
close $channel
estimate_parasitics -global_routing -spef_file $out/assigned.spef

# then routed afresh
drop_wires
global_route -allow_congestion -congestion_report_file $out/ruled.congestion.rpt -verbose
estimate_parasitics -global_routing -spef_file $out/ruled.spef
report_wire_length -net [get_nets *] -global_route -verbose -file $out/ruled.lengths.txt
