# ==============================================================================
# global_place.tcl  -  scan chains and shared ties
# ==============================================================================

# Ties are shared once the scan outputs have left their tie
set flow_dir [file dirname [info script]]
source $flow_dir/stitch.tcl
source $flow_dir/ties.tcl
