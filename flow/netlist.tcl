# ==============================================================================
# netlist.tcl  -  synthesized netlist without the mapper's buffers
# ==============================================================================

source [file dirname [info script]]/../scripts/read_layout.tcl
read_layout $::env(NETLIST_ODB)

# The mapper buffers every fanout, which doubles the cell count. The
# floorplan removes these buffers first, so the netlist of record has none.
remove_buffers
write_verilog $::env(NETLIST_OUT)
