# ==============================================================================
# fastroute.tcl  -  global routing layers and capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 and Metal3 carry the cell pins' access, so they are held well below
# their capacity. This roughly halves detailed routing on this kit.
set_global_routing_layer_adjustment Metal2    0.65
set_global_routing_layer_adjustment Metal3    0.40
set_global_routing_layer_adjustment Metal4    0.15
# Metal5 is the only horizontal layer over the macros, and the bank channels'
# mouths overflowed on it (run r13)
set_global_routing_layer_adjustment Metal5    0.05
set_global_routing_layer_adjustment TopMetal1 0.30
