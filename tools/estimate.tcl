# Crowding of each layer in laypnr's global-route estimate. The two factors
# scale the layer's value for a lone wire and for a wire among neighbours
# on every track, and laypnr weighs them by the global route's use of the
# tracks around each wire. Without them it takes 0.68 and 1.64 on every
# layer. The flow sets wire_crowding in flow/common.tcl.
apply {{} {
  foreach layer [array names ::wire_crowding] {
    set_layer_rc -layer $layer -crowding $::wire_crowding($layer)
  }
}}
