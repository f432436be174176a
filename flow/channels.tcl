# ==============================================================================
# channels.tcl  -  routing capacity at global routing
# ==============================================================================

# The bank channels carry the loops' wires along the macros, and their west
# mouths take every wire into a bank on Metal3 and Metal5 alone. With the
# derates of fastroute.tcl, which the placer reads too, both overflowed by a
# track in 60 places once each bank was mapped on its own (run r20), so the
# router alone gets more of both layers. Lowering them only in the channels
# made it worse, since a region's derate comes on top of its layer's (160
# overflows, run r21).
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal5 0.0
