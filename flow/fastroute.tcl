# ============================================================================
# fastroute.tcl    Global routing layers and capacity
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock nets stay on Metal3 to Metal5, whose resistance the clock-tree
# estimate assumes.
set_routing_layers -clock Metal3-$::env(MAX_ROUTING_LAYER)

# Metal2 carries the cell pin escapes, so it gets the largest reduction.
# Metal3 at 0.50 left overflows at the mouths of the TX SRAM pin channels.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.45
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
