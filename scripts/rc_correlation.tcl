source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)
set estimate $::env(RC_ESTIMATE)

load_libraries
read_def $::env(RC_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

# the flow's own estimate, on the routed design's placement
if {$estimate eq "global_routing"} {
  # the global router skips a net that has wires, so this session drops them
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  foreach {layer adjustment} $layer_adjustment($level) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route

  # The session has the layout stages' corners, because the router estimates
  # a session of one corner in another way. It writes one file a corner, and
  # the check reads the slow one.
  set stem [file rootname $::env(RC_SPEF)]
  estimate_parasitics -global_routing -spef_file $stem.spef
  file rename -force ${stem}_slow.spef $::env(RC_SPEF)
  report_wire_length -net [get_nets *] -global_route -verbose -file $::env(RC_LENGTHS)
} elseif {$estimate eq "placement"} {
  set stem [file rootname $::env(RC_SPEF)]
  estimate_parasitics -placement -spef_file $stem.spef
  file rename -force ${stem}_slow.spef $::env(RC_SPEF)
} else {
  error "unknown estimate $estimate"
}
