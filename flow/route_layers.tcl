# ============================================================================
# route_layers.tcl
# Global routing capacity by layer
# ============================================================================

# With the platform's flat 25% reduction, run 8 left M2 and M3 41% used and
# M7 5%, and overflowed 204 times at the row macros' pin edges and below the
# mask macro. M2 and M3 also carry the cells' pin access, so more of them is
# held back and the long wires go up.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.40
set_global_routing_layer_adjustment M4    0.25
set_global_routing_layer_adjustment M5-M7 0.10

# Clock layers
# The platform sets MIN_CLK_ROUTING_LAYER, but the stock scripts never apply
# it. The tree is built and balanced with an M5 wire model, so its nets are
# held to M4 and up, apart from the pin connections.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
                   -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
