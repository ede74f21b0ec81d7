# ----------------------------------------------------------------------------
# global_place.tcl  Layers and wire models for global placement
# ----------------------------------------------------------------------------

# routability mode
# The placer runs its own global route and does not read the floorplan's
# settings, so it gets the signal and clock layers here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# clock wires
# The platform's clock estimate is far above an M5 trunk, which the tree
# will use.
set_wire_rc -clock -layer M5
