# ==============================================================================
# handoff_lef.tcl  -  abstract LEF of a flow database
# ==============================================================================

read_db $::env(HANDOFF_ODB)

# Every layer that holds a shape of the block is blocked over the whole used
# area. The shape by shape abstract leaves gaps between the block's wires,
# which a chip router would take.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
