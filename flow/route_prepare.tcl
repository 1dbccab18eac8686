# Routing layers

# Keep clock nets on M4 to M7, whose resistance the tree was built for
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
