source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
set level $::env(LEVEL)

load_libraries
read_def $::env(CONGESTION_DEF)
set_routing_layers -signal $signal_layers($level) -clock $clock_layers($level)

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
global_route -guide_file $::env(CONGESTION_GUIDES) -verbose

if {![file exists $::env(CONGESTION_GUIDES)] || [file size $::env(CONGESTION_GUIDES)] == 0} {
  error "global route wrote no guides to $::env(CONGESTION_GUIDES)"
}
